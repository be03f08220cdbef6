proc print_slack {title} {
    puts "$title:"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
}

proc print_hold_paths {corners} {
    foreach corner $corners {
        puts "Worst hold paths at $corner:"
        report_checks -path_delay min -scenes $corner -group_path_count 3 -format end -digits 3
    }
}
