# Sanetsch-RDD self-test constraints, read after the functional ones

# Hold the self-test running
# mbist_start stays high for the whole test in this mode
set_case_analysis 1 [get_ports mbist_start]
