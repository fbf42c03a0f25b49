# two copies of the design, each with one chain link broken at a scan flop halfway through the instance list: in the
# first its scan input is cut and tied low, in the second its scan enable is tied low, so that in shift it loads its
# functional input and only the shift simulation can tell
proc tie_low {block flop pin} {
  set master [[$block getDataBase] findMaster TIELOx1_ASAP7_75t_L]
  set tie [odb::dbInst_create $block $master "broken_[string tolower $pin]_tie"]
  set net [odb::dbNet_create $block "broken_[string tolower $pin]_low"]
  [$tie findITerm L] connect $net
  set box [$flop getBBox]
  $tie setLocation [$box xMin] [$box yMin]
  $tie setPlacementStatus PLACED
  set iterm [$flop findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

foreach pin {SI SE} copy {link enable} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $::env(CHECK_DB)
  set block [[$db getChip] getBlock]
  set flops [lmap inst [$block getInsts] { expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]} }]
  set flop [lindex $flops [expr {[llength $flops] / 2}]]
  tie_low $block $flop $pin
  odb::write_db $db $::env(BROKEN_DIR)/$copy.odb
  utl::info FLW 90 "$copy.odb: $pin of [$flop getName] tied low"
  odb::dbDatabase_destroy $db
}
