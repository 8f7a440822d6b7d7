# ============================================================================
# views.tcl : abstract and timing views of the hardened partition
# ============================================================================

# PARTITION_VIEWS may name another folder of views, and PARTITION_LEF another
# abstract of the partition, such as one made from its floorplan before the
# partition has been routed.
if {[info exists ::env(PARTITION_VIEWS)]} {
  set partition_views $::env(PARTITION_VIEWS)
}
set partition_lef $partition_views/$partition_master.lef
if {[info exists ::env(PARTITION_LEF)]} {
  set partition_lef $::env(PARTITION_LEF)
}
read_lef $partition_lef

# Until the partition has been routed there are no timing views, and paths
# into and out of the partitions are left untimed.
foreach {corner suffix} {slow ss fast ff} {
  set view $partition_views/${partition_master}_$suffix.lib
  if {[file exists $view]} {
    read_liberty -corner $corner $view
  } else {
    puts "WARNING: no timing view $view"
  }
}
