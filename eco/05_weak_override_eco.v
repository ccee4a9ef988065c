// Weak-provider rule of release 2.1 as gates on spare cells of the routed 1.0 GHz base.
//
// An input port names a pin of the base whose net it taps, and an output port names the pins that it takes
// over from their nets, with the pin whose net each must be on before the change. Instance names are those of
// the base's netlist.
//
// In the base, the AO32 of each branch's select (_19783_ for branch 0, _19858_ for branch 1) gives the
// inverse of override, no provider or (tage_valid and not chooser bit 1), from the inverted chooser bit on
// its input B2. The change feeds B2 with (not chooser bit 1) or weak instead, where weak is a provider
// counter of 3 or 4, that is counter[2] differs from counter[1] and counter[1] equals counter[0]. The flops
// of the provider counter and chooser are those that synthesis merged with checkpoint_branch, and give the
// inverted bits on QN. final_taken follows, since the base derives it from the same AO32. No base gate is left
// driving nothing.
module vbp_eco_weak_override (
  (* tap = "u_select.checkpoint_branch[3]$_DFF_P_/QN" *)
  input  counter_0_bit_0_n,
  (* tap = "u_select.checkpoint_branch[4]$_DFF_P_/QN" *)
  input  counter_0_bit_1_n,
  (* tap = "u_select.checkpoint_branch[5]$_DFF_P_/QN" *)
  input  counter_0_bit_2_n,
  (* tap = "u_select.checkpoint_branch[7]$_DFF_P_/QN" *)
  input  chooser_0_bit_1_n,
  (* tap = "u_select.checkpoint_branch[11]$_DFF_P_/QN" *)
  input  counter_1_bit_0_n,
  (* tap = "u_select.checkpoint_branch[12]$_DFF_P_/QN" *)
  input  counter_1_bit_1_n,
  (* tap = "u_select.checkpoint_branch[13]$_DFF_P_/QN" *)
  input  counter_1_bit_2_n,
  (* tap = "u_select.checkpoint_branch[15]$_DFF_P_/QN" *)
  input  chooser_1_bit_1_n,
  (* takes = "_19783_/B2", was = "u_select.checkpoint_branch[7]$_DFF_P_/QN" *)
  output follow_tage_0,
  (* takes = "_19858_/B2", was = "u_select.checkpoint_branch[15]$_DFF_P_/QN" *)
  output follow_tage_1
);

  wire upper_equal_0, lower_differ_0, chooser_0_bit_1;
  wire upper_equal_1, lower_differ_1, chooser_1_bit_1;

  // BRANCH 0
  XNOR2x1_ASAP7_75t_L eco_upper_0 (.A(counter_0_bit_2_n), .B(counter_0_bit_1_n), .Y(upper_equal_0));
  XOR2x1_ASAP7_75t_L eco_lower_0 (.A(counter_0_bit_1_n), .B(counter_0_bit_0_n), .Y(lower_differ_0));
  INVx1_ASAP7_75t_L eco_chooser_0 (.A(chooser_0_bit_1_n), .Y(chooser_0_bit_1));
  OAI21x1_ASAP7_75t_L eco_follow_0 (.A1(upper_equal_0), .A2(lower_differ_0), .B(chooser_0_bit_1), .Y(follow_tage_0));

  // BRANCH 1
  XNOR2x1_ASAP7_75t_L eco_upper_1 (.A(counter_1_bit_2_n), .B(counter_1_bit_1_n), .Y(upper_equal_1));
  XOR2x1_ASAP7_75t_L eco_lower_1 (.A(counter_1_bit_1_n), .B(counter_1_bit_0_n), .Y(lower_differ_1));
  INVx1_ASAP7_75t_L eco_chooser_1 (.A(chooser_1_bit_1_n), .Y(chooser_1_bit_1));
  OAI21x1_ASAP7_75t_L eco_follow_1 (.A1(upper_equal_1), .A2(lower_differ_1), .B(chooser_1_bit_1), .Y(follow_tage_1));

endmodule
