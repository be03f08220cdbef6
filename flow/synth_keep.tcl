# Each macro keeps its own BIST collar registers beside it. Flat synthesis would otherwise merge the 13 collars' equal launch registers into one flop that drives all 13 macros.
setattr -set keep 1 {mpe_bist_collar*/t:$*dff*}
