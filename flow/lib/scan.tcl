# Scan flops

# Swap every flop for its scan twin, with the scan enable on its port.
# The twins take the same data, clock and output pins. Scan inputs stay open until the chains are stitched.
proc swap_scan_flops {scan_enable} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFF([HL])QNx([123])_(ASAP7_75t_\w+)$} [$master getName] -> edge size flavour]} {
      continue
    }
    set twin [$db findMaster SDF${edge}x${size}_$flavour]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $enable_net
    incr swapped
  }
  return $swapped
}

# Flops that are not scan flops
proc plain_flops {} {
  set plain {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} {
      lappend plain [$inst getName]
    }
  }
  return $plain
}

# Scan inputs that no net reaches yet, as a dictionary of pin names
proc open_scan_inputs {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^SDF} [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [$inst findITerm SI]
    if {[$iterm getNet] eq "NULL"} {
      dict set open [string map {\\ {}} [$inst getName]]/SI 1
    }
  }
  return $open
}
