# The partitions leave M6 and M7 free above them, where the buses between the
# lanes and the pairing partition cross, and the channels are full of the
# partitions' pins; both are derated less than the platform does. An
# adjustment of zero would also drop the via stacks' blockage from the
# capacity, so M6 and M7 keep a small one.
set_global_routing_layer_adjustment M2-M5 0.15
set_global_routing_layer_adjustment M6-M7 0.01

# The H-tree and the upper levels of the sub-trees stay on M6 and M7; leaf
# nets drop to the registers as signals do.
set_routing_layers -signal M2-M7 -clock M6-M7

# The router drops the sub-trees' non-default rules one at a time where the
# channels are crowded, and starts its rounds again after each; they are
# dropped here at once.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
