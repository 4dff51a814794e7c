# Writes one mode's constraints as plain SDC for integration: DATABASE, LIBERTY (a list) and SPEF are read, the
# flow's SDC is read with the clock tree built, so that its port delays count from the routed clock's mean arrival,
# and OUT is written with every query resolved to the block's own names.
foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC)
write_sdc -no_timestamp -digits 4 $::env(OUT)
