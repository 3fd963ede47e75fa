# laypnr tells by register whether logic, wire or skew fails a path
report_failing_paths >> $report
