# Parasitics of a routed database at each corner's scale, as the top's route and ECO stages write them
# (extract_corners in flow/vlsu_top/finish.tcl): DATABASE is read, PREFIX.spef, PREFIX_slow.spef and
# PREFIX_fast.spef are written.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_db $::env(DATABASE)
source flow/vlsu_top/rc.tcl
source flow/vlsu_top/finish.tcl
extract_corners $::env(PREFIX)
