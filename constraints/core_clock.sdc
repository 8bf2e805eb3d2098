# CORE CLOCK PERIOD
# The 1.1 GHz grade of release 2.0: 909 ps at SS in func and mbist (specification, section "Speed grades").
# The test and reset ports keep half of it. Shift runs at 10 ns and sets its own period.
set clock_period 909.0
