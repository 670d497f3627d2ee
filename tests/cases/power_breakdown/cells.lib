/* cells of sg13g2_stdcell_typ_1p20V_25C.lib that the test netlist uses, pins and classes only */
library (power_breakdown_cells) {
  delay_model : table_lookup;
  time_unit : "1ns";
  cell (sg13g2_buf_2) {
    area : 9.072;
    pin (A) {
      direction : input;
      capacitance : 0.0026;
    }
    pin (X) {
      direction : output;
      function : "A";
    }
  }
  cell (sg13g2_inv_1) {
    area : 5.4432;
    pin (A) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "!(A)";
    }
  }
  cell (sg13g2_nand2_1) {
    area : 7.2576;
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "!(A&B)";
    }
  }
  cell (sg13g2_sdfrbpq_1) {
    area : 52.6176;
    pin (Q) {
      direction : output;
      function : "IQ";
    }
    pin (CLK) {
      clock : true;
      direction : input;
    }
    pin (D) {
      direction : input;
    }
    pin (RESET_B) {
      direction : input;
    }
    pin (SCD) {
      direction : input;
    }
    pin (SCE) {
      direction : input;
    }
    ff (IQ,IQN) {
      clear : "!RESET_B";
      clocked_on : "CLK";
      next_state : "(SCE*SCD)+(SCE'*D)";
    }
    test_cell () {
      pin (Q) {
        direction : output;
        function : "IQ";
        signal_type : test_scan_out;
      }
      ff (IQ,IQN) {
        clocked_on : "CLK";
        next_state : "D";
      }
    }
  }
  cell (sg13g2_slgcp_1) {
    area : 30.8448;
    clock_gating_integrated_cell : "latch_posedge_precontrol";
    statetable ("CLK GATE SCE", "int_GATE") {
      table : "L L L : - : L,\
               L L H : - : H,\
               L H L : - : H,\
               L H H : - : H,\
               H - - : - : N";
    }
    pin (int_GATE) {
      direction : "internal";
      internal_node : "int_GATE";
    }
    pin (GCLK) {
      clock_gate_out_pin : true;
      direction : "output";
      state_function : "CLK * int_GATE";
    }
    pin (CLK) {
      clock : true;
      clock_gate_clock_pin : true;
      direction : "input";
    }
    pin (GATE) {
      clock_gate_enable_pin : true;
      direction : "input";
    }
    pin (SCE) {
      clock_gate_test_pin : true;
      direction : "input";
    }
  }
  cell (sg13g2_tiehi) {
    pin (L_HI) {
      direction : "output";
      function : "1";
    }
  }
  cell (sg13g2_tielo) {
    pin (L_LO) {
      direction : "output";
      function : "0";
    }
  }
  cell (sg13g2_fill_1) {
    is_filler_cell : true;
  }
  cell (sg13g2_antennanp) {
    pin (A) {
      direction : "input";
    }
  }
}
