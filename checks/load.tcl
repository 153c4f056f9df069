# Database and Liberty loading for the checks

if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) /opt/orfs/flow
}
set check_platform $::env(FLOW_HOME)/platforms/asap7
set check_macros {fakeram_256x64 fakeram_256x128 fakeram7_256x32}

# Read an .odb, or a .def over the kit's LEFs
proc check_load_database {path} {
  global check_platform check_macros
  puts "check: reading $path"
  if {[file extension $path] eq ".def"} {
    read_lef $check_platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {R L SL} {
      read_lef $check_platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach macro $check_macros {
      read_lef $check_platform/lef/$macro.lef
    }
    read_def $path
  } else {
    read_db $path
  }
}

# Read one corner's Liberty for every cell library in the database, and the SRAM views.
# The releases are those that the platform's configuration names.
proc check_load_liberty {corner {groups {AO INVBUF OA SEQ SIMPLE}}} {
  global check_platform check_macros
  set tags {R RVT L LVT SL SLVT}
  set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
  foreach lib [[ord::get_db] getLibs] {
    if {![regexp {^asap7sc7p5t_28_(R|L|SL)_} [$lib getName] -> flavour]} continue
    foreach group $groups {
      read_liberty $check_platform/lib/NLDM/asap7sc7p5t_${group}_[dict get $tags $flavour]_${corner}_nldm_[dict get $releases $group]
    }
  }
  foreach macro $check_macros {
    if {[[ord::get_db] findMaster $macro] ne "NULL"} {
      read_liberty $check_platform/lib/NLDM/$macro.lib
    }
  }
}
