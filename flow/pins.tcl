# Pins by edge, after the data flow: samples in at the south in channel order,
# hits out at the north over the FIFO, control at the west.

proc pin_names {patterns} {
  set names {}
  foreach pattern $patterns {
    if {[regexp {^(.*)\[(\d+):(\d+)\]$} $pattern -> base high low]} {
      for {set bit $low} {$bit <= $high} {incr bit} {
        lappend names "$base\[$bit\]"
      }
    } else {
      lappend names $pattern
    }
  }
  return $names
}

# Spread names evenly from first to last along one edge.
proc place_edge {names edge first last} {
  global die_width die_height
  set count [llength $names]
  set step [expr {$count > 1 ? ($last - $first) / ($count - 1) : 0.0}]
  set index 0
  foreach name $names {
    set along [expr {$first + $index * $step}]
    switch $edge {
      south { place_pin -pin_name $name -layer Metal2 -location [list $along 0] -pin_size {0.30 1.00} -force_to_die_boundary }
      north { place_pin -pin_name $name -layer Metal2 -location [list $along $die_height] -pin_size {0.30 1.00} -force_to_die_boundary }
      west  { place_pin -pin_name $name -layer Metal3 -location [list 0 $along] -pin_size {1.00 0.30} -force_to_die_boundary }
    }
    incr index
  }
}

# south: channel 0 at the west, as the discriminators sit
place_edge [pin_names {smp_data[191:0] smp_valid}] south [expr {$margin + 5}] [expr {$margin + $core_width - 5}]

# north: over the FIFO and its output stage
set fifo_left [expr {$margin + $fifo_column}]
place_edge [pin_names {hit_data[63:0] hit_valid hit_ready}] north [expr {$fifo_left + 10}] [expr {$fifo_left + $fifo_width - 10}]

# west, south band: timestamp and scan
set south_band_top [expr {$margin_y + $bank_row_0 - $halo_other_sides}]
place_edge [pin_names {ts_sync scan_mode scan_en scan_in[7:0] scan_out[7:0]}] west [expr {$margin_y + 10}] [expr {$south_band_top - 10}]

# west, middle of the channel: clock and reset, next to the SRAM clock pins
set channel_middle [expr {$margin_y + ($bank_row_0 + $bank_height + $bank_row_1) / 2}]
place_edge {clk rst_n} west [expr {$channel_middle - 2}] [expr {$channel_middle + 2}]

# west, north band: APB
set north_band_bottom [expr {$margin_y + $bank_row_1 + $bank_height + $halo_other_sides}]
set north_band_top [expr {$margin_y + $core_height - 10}]
place_edge [pin_names {apb_pclk apb_presetn apb_psel apb_penable apb_pwrite apb_paddr[7:0] apb_pwdata[31:0] apb_prdata[31:0] apb_pready apb_pslverr}] \
  west [expr {$north_band_bottom + 10}] [expr {$north_band_top - 10}]
