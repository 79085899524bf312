# ---------------------------------------------------------------
# report_paths.tcl  worst setup paths as a table
# ---------------------------------------------------------------
# One line a path with slack under the limit, worst first, with a different endpoint on each: slack, arrival,
# required, depth, start and end.
proc sgt_write_paths {file count limit} {
    set table [open $file w]
    puts $table "slack_ps\tarrival_ps\trequired_ps\tcells\tstart\tend"
    foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -slack_max $limit -sort_by_slack] {
        set cells {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {![get_property $pin is_port]} {
                dict set cells [get_full_name [$pin instance]] 1
            }
        }
        puts $table [format "%.1f\t%.1f\t%.1f\t%d\t%s\t%s" \
            [get_property $path slack] [get_property $path arrival] [get_property $path required] \
            [dict size $cells] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    close $table
}
