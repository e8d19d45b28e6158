# A hold exception of shift that ends on the core reset synchronizer, whose output reaches functional logic.
if {$test_mode eq "shift"} {
  set_false_path -hold -to [get_cells {core_rst_sync_n*}]
}
