# Tie toggle
#
# The tie flags of the first rounds go through spare flops to the last
# rounds. The toggle and its copy are spare flops, and their inverted
# outputs drive the tie-break nets.
proc eco_tie_toggle {} {
  global eco_terms
  source $::env(ECO_NETS)

  # First rounds: the flag of a quad is eq | (upper wins ? upper flag : lower flag)
  eco_cell own_m0 ao22 [list A1 [term own.uw0123 1] A2 [term own.eq23 1] B1 [term own.uw0123 0] B2 [term own.eq01 1]]
  tie_flag own_t0 own.eq0123 own_m0
  eco_flop own_q0 {u_cluster.u_own_lane.middle_quad0_tie$_DFF_P_} {D own_t0}

  eco_cell own_m1 ao22 [list A1 [term own.uw4567 1] A2 [term own.eq67 1] B1 [term own.uw4567 0] B2 [term own.eq45 1]]
  tie_flag own_t1 own.eq4567 own_m1
  eco_flop own_q1 {u_cluster.u_own_lane.middle_quad1_tie$_DFF_P_} {D own_t1}

  eco_cell border_m0 ao22 [list A1 [term border.uw0123 1] A2 [term border.eq23 1] B1 [term border.uw0123 0] B2 [term border.eq01 1]]
  tie_flag border_t0 border.eq0123 border_m0
  eco_flop border_q0 {u_cluster.u_border_lane.middle_quad0_tie$_DFF_P_} {D border_t0}

  # The border lane's quad 1 is pair 45 alone
  eco_flop border_q1 {u_cluster.u_border_lane.middle_quad1_tie$_DFF_P_} [list D [term border.eq45 1]]

  # Last rounds. The flops hold the flags, so their outputs and the mux
  # give the inverted flags.
  eco_cell own_m07 ao22 [list A1 [term own.uw0_7 1] A2 own_q1 B1 [term own.uw0_7 0] B2 own_q0]
  eco_cell own_t07 nand2 [list A [term own.eq0_7 0] B own_m07]
  eco_cell own_k08 nand2 [list A [term own.uw0_8 0] B own_t07]
  eco_cell own_t08 nand2 [list A [term own.eq0_8 0] B own_k08]
  eco_cell border_m05 ao22 [list A1 [term border.uw0_5 1] A2 border_q1 B1 [term border.uw0_5 0] B2 border_q0]
  eco_cell border_t05 nand2 [list A [term border.eq0_5 0] B border_m05]

  # Closes with a tie in either lane
  eco_cell own_valid inv [list A [register_output {u_cluster.u_own_lane.middle_valid$_DFF_P_}]]
  eco_cell border_valid inv [list A [register_output {u_cluster.u_border_lane.middle_valid$_DFF_P_}]]
  eco_cell close_tie ao22 {A1 own_valid A2 own_t08 B1 border_valid B2 border_t05} {} {own_t08 border_t05}

  # Toggle, cleared with the close stage
  eco_cell flush inv [list A [register_output {flush$_DFF_P_}]]
  eco_cell toggle_step xor2 {B close_tie} {} {close_tie}
  eco_cell toggle_next nor2 {A flush B toggle_step}
  eco_flop toggle {u_cluster.tie_toggle$_DFF_P_} {D toggle_next}
  eco_join toggle_step A toggle

  # First rounds of both lanes take the inverted toggle
  eco_cell own_tie_break buf {A toggle} {
    u_cluster.u_own_lane.u_node01.tie_break
    u_cluster.u_own_lane.u_node23.tie_break
    u_cluster.u_own_lane.u_node45.tie_break
    u_cluster.u_own_lane.top_row_nodes.u_node67.tie_break
    u_cluster.u_own_lane.u_node0123.tie_break
    u_cluster.u_own_lane.top_row_nodes.u_node4567.tie_break
  }
  eco_cell border_tie_break buf {A toggle} {
    u_cluster.u_border_lane.u_node01.tie_break
    u_cluster.u_border_lane.u_node23.tie_break
    u_cluster.u_border_lane.u_node45.tie_break
    u_cluster.u_border_lane.u_node0123.tie_break
  }

  # The copy gives the last rounds the value of the cycle before
  eco_cell toggle_value inv {A toggle}
  eco_flop middle_toggle {u_cluster.middle_tie_toggle$_DFF_P_} {D toggle_value}
  eco_cell own_middle_tie_break buf {A middle_toggle} {
    u_cluster.u_own_lane.top_row_final.u_node0_7.tie_break
    u_cluster.u_own_lane.top_row_final.u_node0_8.tie_break
  }
  eco_cell border_middle_tie_break buf {A middle_toggle} {
    u_cluster.u_border_lane.no_top_row_final.u_node0_5.tie_break
  }
}

