# hand-off views read back by the tools that consume them, one kind of view a session
set level $::env(TXRS_LEVEL)
set folder $::env(TXRS_HANDOFF)/$level

if { [info exists ::env(TXRS_LIBS)] } {
  foreach lib $::env(TXRS_LIBS) {
    read_liberty $lib
  }
}

switch $::env(TXRS_READ) {
  database {
    # the routed database, timed in one mode at one corner from that corner's SDC and SPEF
    set mode $::env(TXRS_MODE)
    set corner $::env(TXRS_CORNER)
    read_db $folder/$level.odb
    set block [ord::get_db_block]
    puts "readback database $level.odb block [$block getName] instances [llength [$block getInsts]] nets [llength [$block getNets]]"

    read_sdc $folder/${level}_${mode}_${corner}.sdc
    puts "readback sdc ${level}_${mode}_${corner}.sdc clocks [llength [all_clocks]]"

    read_spef $folder/${level}_${corner}.spef
    # a driver without parasitics passes only where nothing loads it (an unused adder carry output)
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set unannotated 0
    set loaded 0
    set partial -1
    foreach line [split $annotation "\n"] {
      if { [regexp {^Found (\d+) partially unannotated drivers} $line -> count] } {
        set partial $count
      } elseif { [regexp {^ (\S+)$} $line -> name] } {
        incr unannotated
        set pin [get_pins -quiet $name]
        if { $pin eq "" } {
          puts "readback unresolved driver $name"
          incr loaded
          continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if { $net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0 } {
          incr loaded
        }
      }
    }
    puts "readback spef ${level}_${corner}.spef unannotated_drivers $unannotated loaded $loaded partial $partial"

    puts "readback timing $mode $corner"
    report_worst_slack -max -digits 4
    report_worst_slack -min -digits 4
  }

  netlist {
    read_verilog $folder/$level.v
    link_design $level
    puts "readback netlist $level.v instances [llength [get_cells -hierarchical *]]"
  }

  views {
    # one mode's Liberty at one corner, and the LEF, whose signal pins must match it
    set mode $::env(TXRS_MODE)
    set corner $::env(TXRS_CORNER)
    read_liberty $folder/${level}_${mode}_${corner}.lib
    set cell [get_lib_cells */$level]
    set liberty_pins [lsort [lmap pin [get_lib_pins -of_objects $cell] { get_property $pin name }]]
    puts "readback liberty ${level}_${mode}_${corner}.lib cell $level pins [llength $liberty_pins]"

    read_lef $::env(TXRS_TECH_LEF)
    read_lef -library $folder/$level.lef
    set master [[ord::get_db] findMaster $level]
    if { $master eq "NULL" } {
      error "$level.lef has no macro $level"
    }
    set lef_pins {}
    foreach term [$master getMTerms] {
      if { [$term getSigType] ni {POWER GROUND} } {
        lappend lef_pins [$term getName]
      }
    }
    set lef_pins [lsort $lef_pins]
    puts "readback lef $level.lef macro $level size [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] pins [llength $lef_pins]"

    set missing [llength [lmap pin $lef_pins { if { $pin in $liberty_pins } continue; set pin }]]
    set extra [llength [lmap pin $liberty_pins { if { $pin in $lef_pins } continue; set pin }]]
    puts "readback pins ${level}_${mode}_${corner}.lib against $level.lef missing $missing extra $extra"
  }
}
