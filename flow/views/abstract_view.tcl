# Abstract of the routed top

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] common.tcl]
set out [views_env VIEWS_OUT]
file mkdir [file dirname $out]

read_slow_liberty
read_db $build_dir/final.odb
write_abstract_lef -bloat_occupied_layers $out
stamp_view $out $build_dir/final.odb
