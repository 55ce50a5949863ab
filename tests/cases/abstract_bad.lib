/* Timing view of the small block under tests/cases/abstract_bad.lef, pins only */
library ("txg") {
  cell ("txg") {
    pin("apb_clk") {
      direction : input;
      clock : true;
    }
    pin("db_valid") {
      direction : input;
    }
    pin("db_ready") {
      direction : output;
    }
    pin("m_axi_arvalid") {
      direction : output;
    }
    pin("m_axis_tvalid") {
      direction : output;
    }
  }
}
