# Constraints of the clock-path transition check's cases: the core clock and
# the project's common constraints, which set the caps.
create_clock -name clk -period 943 [get_ports clk]
source [file join [file dirname [info script]] .. .. .. constraints tag_enforcer_common.sdc]
