// Ports of the small block under tests/cases/abstract_bad.lef
module txg (apb_clk,
    db_valid,
    db_ready,
    m_axi_arvalid,
    m_axis_tvalid);
 input apb_clk;
 input db_valid;
 output db_ready;
 output m_axi_arvalid;
 output m_axis_tvalid;
endmodule
