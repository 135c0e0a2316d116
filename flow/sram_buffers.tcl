# Buffers beside the SRAM pins, before the clock tree
#
# The run-time SRAM LEFs give each input pin 0.06 um2 of gate, so a long wire into an SRAM
# input breaks the antenna ratio even with diodes: run 14 left 14 such nets, up to 10,983
# against a limit of 5,217 with their diodes. A long wire from an SRAM output loads the
# macro's pin beyond its Liberty limit: run 14 had 67.9 fF on DL0's dout0[7] against 27.56.
# Each SRAM signal pin whose net reaches further than the limits below gets a buffer of its
# own beside the pin, so that the pin keeps only a short wire. That short net is
# dont_touch, so that repair does not lengthen it; the buffer itself is not, because repair
# stops with an error (RSZ-3009) where a net it buffers ends on a dont_touch cell. Constant
# nets (tie cells) and nets held by name are left alone.

# Manhattan reach, in um, from the pin to the furthest other pin of its net
set ::sram_buffer_input_reach 40.0
set ::sram_buffer_output_reach 40.0
set ::sram_buffer_input_cell sky130_fd_sc_hd__buf_2
set ::sram_buffer_output_cell sky130_fd_sc_hd__buf_4
# Distance of the buffer's first try from the macro edge; the legalizer then takes the
# nearest free site outside the keep-out.
set ::sram_buffer_offset [expr {$::macro_keepout + 2.0}]

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_reach {net iterm} {
  lassign [iterm_center $iterm] x y
  set reach 0
  foreach other [$net getITerms] {
    if {$other eq $iterm} {
      continue
    }
    lassign [iterm_center $other] ox oy
    set reach [expr {max($reach, abs($ox - $x) + abs($oy - $y))}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set ox [expr {([$box xMin] + [$box xMax]) / 2}]
    set oy [expr {([$box yMin] + [$box yMax]) / 2}]
    set reach [expr {max($reach, abs($ox - $x) + abs($oy - $y))}]
  }
  return [um $reach]
}

proc net_is_constant {net} {
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [regexp {__conb_} [[[$other getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# A point outside the macro's keep-out, across the edge nearest the pin, in um
proc beside_pin {inst iterm} {
  lassign [instance_box $inst] left bottom right top
  lassign [iterm_center $iterm] x y
  set x [um $x]
  set y [um $y]
  set gaps [list [expr {$x - $left}] west [expr {$right - $x}] east [expr {$y - $bottom}] south \
    [expr {$top - $y}] north]
  set side [lindex [lsort -real -stride 2 -index 0 $gaps] 1]
  set offset $::sram_buffer_offset
  switch $side {
    west {set x [expr {$left - $offset - 2.0}]}
    east {set x [expr {$right + $offset}]}
    south {set y [expr {$bottom - $offset - 2.72}]}
    north {set y [expr {$top + $offset}]}
  }
  lassign [core_box] core_left core_bottom core_right core_top
  set x [expr {min(max($x, $core_left), $core_right - 5.0)}]
  set y [expr {min(max($y, $core_bottom), $core_top - 2.72)}]
  return [list $x $y]
}

proc sram_pin_buffers {} {
  set inserted 0
  set skipped 0
  dict for {label inst} [sram_instances] {
    set inst_name [$inst getName]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL"} {
        continue
      }
      set pin_name [$mterm getName]
      if {[regexp {^clk} $pin_name]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isDoNotTouch] || [net_is_constant $net]} {
        incr skipped
        continue
      }
      set output [$iterm isOutputSignal]
      set reach [net_reach $net $iterm]
      if {$reach < ($output ? $::sram_buffer_output_reach : $::sram_buffer_input_reach)} {
        incr skipped
        continue
      }
      regsub -all {[][]} $pin_name _ tag
      set buffer_name "sram_pin_buffer_${label}_${tag}"
      set net_name "sram_pin_net_${label}_${tag}"
      set location [beside_pin $inst $iterm]
      set sta_net [get_nets -of_objects [get_pins "$inst_name/$pin_name"]]
      if {$output} {
        insert_buffer -buffer_cell $::sram_buffer_output_cell -net $sta_net -location $location \
          -buffer_name $buffer_name -net_name $net_name
      } else {
        insert_buffer -buffer_cell $::sram_buffer_input_cell -net $sta_net \
          -load_pins [get_pins "$inst_name/$pin_name"] -location $location \
          -buffer_name $buffer_name -net_name $net_name
      }
      # The pin's net after the insertion is the short one, shared only with the buffer.
      # insert_buffer appends a number to the names it is given.
      set short_net [$iterm getNet]
      set others {}
      foreach other [$short_net getITerms] {
        if {$other ne $iterm} {
          lappend others $other
        }
      }
      set buffer_pin [lindex $others 0]
      if {[llength $others] != 1 || [[$buffer_pin getMTerm] getName] ne ($output ? "A" : "X")} {
        error "SRAM pin buffer: insert_buffer did not give $inst_name/$pin_name a net of its own"
      }
      set buffer [$buffer_pin getInst]
      $short_net setDoNotTouch 1
      incr inserted
    }
  }
  puts "SRAM pin buffers: $inserted inserted, $skipped pins left as they were"
}
