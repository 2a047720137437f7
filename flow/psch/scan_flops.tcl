# scan flops in place of plain flops

# ASAP7 has no scan twin for DFFHQx4, which synthesis therefore never uses. Each DFFHQN becomes the
# SDFH of the same drive and Vt. SDFH has only QN as well, so the logic around the flop stays as it
# is. Until the chains are stitched, scan_en drives SE and each flop's own QN its SI, which loads
# every QN as a stitched chain will.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> drive flavour]} {
    continue
  }
  set twin [$db findMaster "SDFHx${drive}_$flavour"]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect [dict get $nets QN]
  incr swapped
}
utl::info FLW 931 "$swapped flops swapped for scan flops"
