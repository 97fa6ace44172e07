# A leaf-gate cell at the hclk root, gating the whole hclk tree
set block [ord::get_db_block]
set root [root_inst hclk]
set root_net [output_net $root]
set gated_net [odb::dbNet_create $block case_leaf_gated]
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $gated_net
  }
}
set gate [odb::dbInst_create $block [[ord::get_db] findMaster ICGx1_ASAP7_75t_SL] case_leaf_gate]
lassign [$root getLocation] x y
$gate setLocation $x $y
$gate setPlacementStatus PLACED
[$gate findITerm CLK] connect $root_net
[$gate findITerm GCLK] connect $gated_net
