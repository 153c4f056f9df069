# Scan flop swap

source [file join [file dirname [file normalize [info script]]] hierarchy.tcl]

# Whether a cell lies inside one of the instance paths
proc spm_in_any { cell_name paths } {
  foreach path $paths {
    if { [string first "$path." $cell_name] == 0 } {
      return 1
    }
  }
  return 0
}

proc spm_scan_swap { } {
  set db [ord::get_db]
  set block [ord::get_db_block]

  # Scan enable
  set scan_enable_port [$block findBTerm scan_en]
  if { $scan_enable_port == "NULL" || [$scan_enable_port getNet] == "NULL" } {
    utl::error FLW 920 "Port scan_en is missing or drives no net."
  }
  set scan_enable [$scan_enable_port getNet]

  # Reset synchronizers stay off the swap
  set excluded_paths [spm_instances_of spm_reset_sync]
  if { [llength $excluded_paths] != 2 } {
    utl::error FLW 921 "Expected two spm_reset_sync instances, found [llength $excluded_paths]: $excluded_paths"
  }

  set swapped [dict create H 0 L 0]
  set excluded {}
  set leftovers {}
  set area_before 0
  set area_after 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if { ![regexp {^(DFF|DHL|DLL)} $master_name] } {
      continue
    }
    set name [$inst getName]
    set plain_name [string map {\\ ""} $name]
    if { [spm_in_any $plain_name $excluded_paths] } {
      lappend excluded $plain_name
      continue
    }
    if { ![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> edge drive vt] } {
      lappend leftovers "$plain_name ($master_name)"
      continue
    }
    set scan_name "SDF${edge}x${drive}_ASAP7_75t_${vt}"
    set scan_master [$db findMaster $scan_name]
    if { $scan_master == "NULL" } {
      lappend leftovers "$plain_name ($master_name)"
      continue
    }

    # Replace the instance, keeping name, nets and place
    set clock [[$inst findITerm CLK] getNet]
    set data [[$inst findITerm D] getNet]
    set output [[$inst findITerm QN] getNet]
    set origin [$inst getOrigin]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set area_before [expr { $area_before + [$master getWidth] * [$master getHeight] }]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    [$scan_inst findITerm CLK] connect $clock
    [$scan_inst findITerm D] connect $data
    [$scan_inst findITerm QN] connect $output
    [$scan_inst findITerm SE] connect $scan_enable

    # Tie SI to D until the chains are stitched, so the swapped netlist stays
    # equivalent to synthesis whatever scan_en does.
    [$scan_inst findITerm SI] connect $data
    if { $status != "NONE" } {
      $scan_inst setOrigin {*}$origin
      $scan_inst setOrient $orient
      $scan_inst setPlacementStatus $status
    }
    set area_after [expr { $area_after + [$scan_master getWidth] * [$scan_master getHeight] }]
    dict incr swapped $edge
  }

  # Every other register must have a scan twin
  if { [llength $leftovers] > 0 } {
    utl::error FLW 923 "[llength $leftovers] registers have no scan twin, such as [lrange $leftovers 0 4]"
  }
  if { [llength $excluded] != 4 } {
    utl::error FLW 926 "Expected four reset synchronizer flops, found [llength $excluded]: $excluded"
  }

  set micron [$block getDbUnitsPerMicron]
  set growth [expr { ($area_after - $area_before) / double($micron * $micron) }]
  utl::info FLW 924 [format "Scan swap: %d rising-edge flops to SDFH, %d falling-edge flops to SDFL, %.1f um2 added." \
    [dict get $swapped H] [dict get $swapped L] $growth]
  utl::info FLW 925 "Left off the swap: [join $excluded {, }]"
}

spm_scan_swap
