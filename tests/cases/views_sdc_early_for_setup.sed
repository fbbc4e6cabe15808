# Count the inputs' setup budgets from the early clock arrival
s/-max \[expr {\([0-9.]*\) + \$clock_late(/-max [expr {\1 + $clock_early(/
