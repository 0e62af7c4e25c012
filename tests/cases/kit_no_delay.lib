library (kit_case_no_delay) {
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1,pf);
  cell (sg13g2_buf_1) {
    area : 7.2576;
    cell_footprint : "BU";
    pin (A) {
      direction : "input";
      capacitance : 0.0021;
    }
    pin (X) {
      direction : "output";
      function : "A";
    }
  }
  cell (sg13g2_buf_2) {
    area : 9.072;
    cell_footprint : "BU";
    pin (A) {
      direction : "input";
      capacitance : 0.0025;
    }
    pin (X) {
      direction : "output";
      function : "A";
    }
  }
  cell (sg13g2_inv_1) {
    area : 5.4432;
    cell_footprint : "IN";
    pin (A) {
      direction : "input";
      capacitance : 0.0027;
    }
    pin (Y) {
      direction : "output";
      function : "!A";
    }
  }
  cell (sg13g2_inv_2) {
    area : 7.2576;
    cell_footprint : "IN";
    pin (A) {
      direction : "input";
      capacitance : 0.0051;
    }
    pin (Y) {
      direction : "output";
      function : "!A";
    }
  }
  cell (sg13g2_nand2_1) {
    area : 7.2576;
    cell_footprint : "nand2";
    pin (A) {
      direction : "input";
      capacitance : 0.0023;
    }
    pin (B) {
      direction : "input";
      capacitance : 0.0023;
    }
    pin (Y) {
      direction : "output";
      function : "!(A&B)";
    }
  }
}
