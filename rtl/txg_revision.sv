// Revision cells of the ID register's version field. Every bit has a
// tie-high and a tie-low cell of its own, side by side, and its net is driven
// by the one that VALUE selects. A new revision moves a bit's net to the
// other cell, which is a change in metal alone.
module txg_revision #(
  parameter logic [7:0] VALUE = 8'h00
) (
  output logic [7:0] version
);

  for (genvar index = 0; index < 8; index++) begin : g_bit
    logic high;
    logic low;

    (* keep *) TIEHIx1_ASAP7_75t_R u_high (
      .H(high)
    );

    (* keep *) TIELOx1_ASAP7_75t_R u_low (
      .L(low)
    );

    assign version[index] = VALUE[index] ? high : low;
  end

endmodule
