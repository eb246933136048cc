# Late registers of the placed design, with where each one's time goes (logic, wire or skew)
report_failing_paths -format tsv -slack_max 20 -file $::flow_dir/reports/place_failing.tsv
