report_failing_paths -format tsv -max_count 50 -file $reports/$name.failing
