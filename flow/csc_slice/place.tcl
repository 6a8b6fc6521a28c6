# csc_slice placement

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/common/spares.tcl
source $::env(FLOW_DIR)/common/scan_stitch.tcl
source $::env(FLOW_SETTINGS)
source $::env(FLOW_DIR)/csc_slice/pins.tcl
source $::env(FLOW_DIR)/csc_slice/band.tcl
load_design $::env(RESULTS_DIR)/3_scan.odb

# Hold the nets that a metal-only change reconnects, and the tie cells that
# drive them. Repair otherwise folds a tie cell into the gate that it feeds,
# or an inverter pair on a kept net into its neighbours, and a metal-only
# change then finds no net to take.
foreach net [[ord::get_db_block] getNets] {
  foreach pattern $kept_nets {
    if {[string match $pattern [$net getName]]} {
      $net setDoNotTouch 1
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          [$iterm getInst] setDoNotTouch 1
        }
      }
    }
  }
}

set_routing_layers -signal $routing_layer_bottom-$routing_layer_top

# Spread the cells, then place the pins by them
global_placement -skip_io -density $place_density
place_slice_pins

# Place for timing, with the band's units held in their region
set band_region [hold_band_units $band_units]
global_placement -timing_driven -density $place_density
release_band_units $band_region $band_units

# Add spares and stitch the chains. Beside the grid, groups go next to the
# logic of the nets that the settings name.
insert_spares $spare_reach $spare_share clk L [spare_points $spare_nets $spare_spacing]
stitch_scan $scan_chain_count $scan_chain_limit
place_slice_pins

# Buffer the ports and repair
estimate_parasitics -placement
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
repair_design

# Legalize
detailed_placement
check_placement -verbose

# Join the supplies of the new cells
global_connect

save_stage 4_place
