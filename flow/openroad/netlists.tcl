# ------------------------------------------------------------------------------
# netlists.tcl   Final netlists with and without supply pins
# ------------------------------------------------------------------------------

# SOURCE names the final database and VIEWS the folder.
source flow/openroad/load.tcl

set views_dir $::env(VIEWS)
read_db $::env(SOURCE)

file mkdir $views_dir
write_verilog $views_dir/$level.v
write_verilog -include_pwr_gnd $views_dir/$level.pg.v
