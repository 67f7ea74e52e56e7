# ------------------------------------------------------------------
# stage_report.tcl   Near-critical paths by register, router report
# ------------------------------------------------------------------

report_failing_paths -format tsv -slack_max 100 -max_count 200 -file $dir/$name.failing.tsv
