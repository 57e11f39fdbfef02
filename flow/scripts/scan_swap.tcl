# Every flop becomes its scan twin before the core is sized, so that the
# utilization and the placed timing both count the scan flops. Until the
# chains are stitched after placement, each scan input takes the flop's own
# output, which keeps the shift path of every flop timed and costs no cell.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set others {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $name -> drive vt]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set inst_name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }

    # the scan flop has more pins, so it replaces the flop under its name
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $inst_name]
    dict for {pin net} $nets {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect [dict get $nets QN]
    incr swapped
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $name]} {
    lappend others "[$inst getName] ($name)"
  }
}

if {[llength $others]} {
  utl::error FLW 902 "storage cells without a scan twin: [join $others {, }]"
}
utl::info FLW 903 "$swapped flops swapped to scan flops"
