// Faulty change for the self-test of the ECO mapping: the taken pin is not on the net that was names.
module eco_broken (
  (* tap = "u_select.checkpoint_branch[3]$_DFF_P_/QN" *)
  input  counter_bit_0_n,
  (* takes = "_19783_/B2", was = "u_select.checkpoint_branch[4]$_DFF_P_/QN" *)
  output follow_tage
);

  INVx1_ASAP7_75t_L eco_inverter (.A(counter_bit_0_n), .Y(follow_tage));

endmodule
