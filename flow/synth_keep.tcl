# Each macro keeps its own BIST collar registers beside it. Flat synthesis would otherwise merge the 13 collars' equal launch registers into one flop that drives all 13 macros.
setattr -set keep 1 {mpe_bist_collar*/t:$*dff*}

# ARRAY REGISTERS
# The frontend reads an unpacked array, such as u_cmc.macro_address[8] of
# 8 bits, as a memory, and the memory passes of synthesis merge its words
# into wider ones before mapping them to flops. The flops were then named
# after the merged words (macro_address[0][0] to [1][31]), so that a
# comparison with the RTL by register name paired macro_address[1][0] with
# the wrong bit (S2: 210 registers and 136 macro inputs). Mapping the
# memories here, without widening, names each flop after its own word and bit.
yosys proc
opt_clean
memory -nowiden
