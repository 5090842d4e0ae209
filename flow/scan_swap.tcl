set block [ord::get_db_block]
set db [ord::get_db]

# the two stages of each reset synchronizer stay plain, so that each stage feeds only the next
set sync_pattern {*reset_sync[./]*}

# storage masters in use
set missing {}
set plain {}
set excluded {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || [string match ICG* $master_name] || [string match SDFH* $master_name]} {
    continue
  }
  if {![regexp {^(DFF|SDF|DHL|DLL)} $master_name] && ![$master isSequential]} {
    continue
  }
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavour]} {
    dict set missing $master_name "no scan twin, on [$inst getName]"
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$twin eq "NULL"} {
    dict set missing $master_name "SDFHx${drive}_ASAP7_75t_$flavour is not loaded"
    continue
  }
  if {[string match $sync_pattern [$inst getName]]} {
    lappend excluded $inst
  } else {
    lappend plain [list $inst $twin]
  }
}
if {[dict size $missing] > 0} {
  dict for {master_name reason} $missing {
    puts "scan swap: $master_name: $reason"
  }
  error "scan swap: [join [dict keys $missing] {, }] can't be replaced by a scan flop"
}
if {[llength $excluded] == 0} {
  error "scan swap: no flop matches the synchronizer pattern $sync_pattern"
}

# scan enable from its port
set scan_port [$block findBTerm scan_en]
if {$scan_port eq "NULL"} {
  error "scan swap: the design has no port scan_en"
}
set scan_enable [$scan_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_port connect $scan_enable
}

# SI is held on the ground net until stitching, which needs no tie cell and keeps these pins out
# of placement and timing.
set ground NULL
foreach net [$block getNets] {
  if {[$net getSigType] eq "GROUND"} {
    set ground $net
    break
  }
}
if {$ground eq "NULL"} {
  set ground [odb::dbNet_create $block VSS]
  $ground setSpecial
  $ground setSigType GROUND
}

# swap in place
set swapped 0
foreach pair $plain {
  lassign $pair inst twin
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set dont_touch [$inst isDoNotTouch]

  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect $ground
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan setLocation {*}$location
    $scan setOrient $orient
    $scan setPlacementStatus $status
  }
  if {$dont_touch} {
    $scan setDoNotTouch 1
  }
  incr swapped
}

puts "scan swap: $swapped flops replaced by scan flops, [llength $excluded] synchronizer flops kept plain"
foreach inst $excluded {
  puts "scan swap: kept [$inst getName] ([[$inst getMaster] getName])"
}
