# Hold the test enable of every clock gate at 1
set_case_analysis 1 [get_pins -hierarchical {*.u_icg/SE}]
