// Reset select
module reset_mux (
  input  wire functional_reset_n,
  input  wire test_reset_n,
  input  wire select_test,
  output wire reset_n_out
);

  sg13g2_mux2_2 u_cell (
    .A0 (functional_reset_n),
    .A1 (test_reset_n),
    .S  (select_test),
    .X  (reset_n_out)
  );

endmodule
