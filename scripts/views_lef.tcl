# ==============================================================================
# views_lef.tcl
# Lists a LEF abstract's macro, pins and obstructions
# ==============================================================================

# Run by check_views.py in OpenROAD: VIEW_TECH_LEF and VIEW_LEF name the
# files. Lengths are printed in um.
read_lef $::env(VIEW_TECH_LEF)
read_lef $::env(VIEW_LEF)

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} {
  return [format %.4f [expr {double($value) / $::dbu}]]
}

foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    puts "MACRO [$master getName] [$master getType] [um [$master getWidth]] [um [$master getHeight]]"

    foreach mterm [$master getMTerms] {
      set pin [$mterm getName]
      puts "PIN $pin [$mterm getIoType] [$mterm getSigType]"
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          puts "RECT $pin [[$box getTechLayer] getName]\
            [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
        }
      }
    }

    set blocked {}
    foreach box [$master getObstructions] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] ni $blocked} {
        lappend blocked [$layer getName]
      }
    }
    puts "OBS [join $blocked { }]"
  }
}
puts "DONE lef"
