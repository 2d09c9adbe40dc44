# ---------------------------------------------------------------------------
# eco_final_find.tcl   Misses of the routed database at one corner
# ---------------------------------------------------------------------------

# The last ECO (eco_final.tcl) judges hold at the fast corner and clock slew
# at the typical corner in sessions of their own, one corner loaded, as
# sign-off does: with both corners of the ECO rounds loaded, run 19's rounds
# read hold at +0.050 ns where sign-off read -0.003 ns at the fast corner,
# and the rounds never see the typical corner, where sign-off holds clock
# pins to 150 ps (run 19: one pin at 157 ps).
#
# Needs DESIGN_DB, CORNER (fast or typ), PARASITICS (load_corner.tcl) and
# MISSES, the file that gets one line per miss:
#   hold  PIN SLACK           func hold slack under HOLD_TARGET at fast
#   clock PIN SLEW            clock sink pin over CLOCK_SLEW_TARGET at typ
source scripts/load_corner.tcl

set misses [open $::env(MISSES) w]
set count 0
switch $corner {
  fast {
    set target $::env(HOLD_TARGET)
    foreach path [find_timing_paths -path_delay min -group_path_count 200 \
                    -endpoint_path_count 1 -slack_max $target] {
      set pin [get_property $path endpoint]
      puts $misses [format "hold %s %.4f" [get_full_name $pin] [get_property $path slack]]
      incr count
    }
  }
  typ {
    set target $::env(CLOCK_SLEW_TARGET)
    # The sinks: clock pins of registers and latches, and the SRAMs' clock
    # pins (the tree's buffers, gates and multiplexers are not held to it)
    set sinks [all_registers -clock_pins]
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock]} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$iterm isInputSignal]} {
            lappend sinks [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
          }
        }
      }
    }
    set checked 0
    foreach pin $sinks {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} {
        puts "eco_final_find: FAIL no database pin for [get_full_name $pin]"
        exit 1
      }
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      incr checked
      set slew [get_property $pin slew_max]
      if {$slew > $target} {
        puts $misses [format "clock %s %.4f" $name $slew]
        incr count
      }
    }
    puts "eco_final_find: $checked clock sink pins read"
    if {$checked == 0} {
      puts "eco_final_find: FAIL no clock sink found"
      exit 1
    }
  }
  default {
    puts "eco_final_find: FAIL corner $corner has no check here"
    exit 1
  }
}
close $misses
puts "eco_final_find: $count misses at the $corner corner (target $target)"
