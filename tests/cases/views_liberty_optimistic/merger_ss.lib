/* Small model for the Liberty check: export_data[0] has its late clock-to-output 20 ps early */
library (merger_ss) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  voltage_unit : "1v";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  lu_table_template(load_template) {
    variable_1 : total_output_net_capacitance;
    index_1("1.44, 2.88, 5.76, 11.52, 23.04, 46.08, 92.16");
  }
  type ("feed_a_data") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  type ("export_data") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("merger") {
    area : 100.0;
    is_macro_cell : true;
    pin("clk_core") {
      direction : input;
      clock : true;
      capacitance : 2.6;
    }
    pin("scan_clk") {
      direction : input;
      capacitance : 0.7;
    }
    pin("export_ready") {
      direction : input;
      capacitance : 1.2;
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("188.0000"); }
        fall_constraint(scalar) { values("182.5000"); }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : hold_rising;
        rise_constraint(scalar) { values("270.0000"); }
        fall_constraint(scalar) { values("268.0000"); }
      }
    }
    pin("export_valid") {
      direction : output;
      capacitance : 1.9;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(load_template) { values("604.4640, 608.9280, 617.8560, 635.7120, 671.4240, 742.8480, 885.6960"); }
        rise_transition(load_template) { values("15.7760, 23.5520, 39.1040, 70.2080, 132.4160, 256.8320, 505.6640"); }
        cell_fall(load_template) { values("600.4640, 604.9280, 613.8560, 631.7120, 667.4240, 738.8480, 881.6960"); }
        fall_transition(load_template) { values("15.7760, 23.5520, 39.1040, 70.2080, 132.4160, 256.8320, 505.6640"); }
      }
    }
    pin("feed_a_ready") {
      direction : output;
      capacitance : 11.7;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(load_template) { values("764.4640, 768.9280, 777.8560, 795.7120, 831.4240, 902.8480, 1045.6960"); }
        rise_transition(load_template) { values("15.7760, 23.5520, 39.1040, 70.2080, 132.4160, 256.8320, 505.6640"); }
        cell_fall(load_template) { values("760.4640, 764.9280, 773.8560, 791.7120, 827.4240, 898.8480, 1041.6960"); }
        fall_transition(load_template) { values("15.7760, 23.5520, 39.1040, 70.2080, 132.4160, 256.8320, 505.6640"); }
      }
    }
    pin("half_phase") {
      direction : output;
      capacitance : 1.3;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(load_template) { values("632.4640, 636.9280, 645.8560, 663.7120, 699.4240, 770.8480, 913.6960"); }
        rise_transition(load_template) { values("15.7760, 23.5520, 39.1040, 70.2080, 132.4160, 256.8320, 505.6640"); }
        cell_fall(load_template) { values("628.4640, 632.9280, 641.8560, 659.7120, 695.4240, 766.8480, 909.6960"); }
        fall_transition(load_template) { values("15.7760, 23.5520, 39.1040, 70.2080, 132.4160, 256.8320, 505.6640"); }
      }
    }
    bus("feed_a_data") {
      bus_type : feed_a_data;
      direction : input;
      pin("feed_a_data[1]") {
        direction : input;
        capacitance : 1.2;
        timing() {
          related_pin : "clk_core";
          timing_type : setup_rising;
          rise_constraint(scalar) { values("-150.0000"); }
          fall_constraint(scalar) { values("-147.0000"); }
        }
        timing() {
          related_pin : "clk_core";
          timing_type : hold_rising;
          rise_constraint(scalar) { values("264.5000"); }
          fall_constraint(scalar) { values("259.0000"); }
        }
      }
      pin("feed_a_data[0]") {
        direction : input;
        capacitance : 1.2;
        timing() {
          related_pin : "clk_core";
          timing_type : setup_rising;
          rise_constraint(scalar) { values("-152.0000"); }
          fall_constraint(scalar) { values("-148.5000"); }
        }
        timing() {
          related_pin : "clk_core";
          timing_type : hold_rising;
          rise_constraint(scalar) { values("262.0000"); }
          fall_constraint(scalar) { values("258.0000"); }
        }
      }
    }
    bus("export_data") {
      bus_type : export_data;
      direction : output;
      pin("export_data[1]") {
        direction : output;
        capacitance : 0.9;
        timing() {
          related_pin : "clk_core";
          timing_type : rising_edge;
          cell_rise(load_template) { values("486.4640, 490.9280, 499.8560, 517.7120, 553.4240, 624.8480, 767.6960"); }
          rise_transition(load_template) { values("15.7760, 23.5520, 39.1040, 70.2080, 132.4160, 256.8320, 505.6640"); }
          cell_fall(load_template) { values("482.4640, 486.9280, 495.8560, 513.7120, 549.4240, 620.8480, 763.6960"); }
          fall_transition(load_template) { values("15.7760, 23.5520, 39.1040, 70.2080, 132.4160, 256.8320, 505.6640"); }
        }
      }
      pin("export_data[0]") {
        direction : output;
        capacitance : 1.4;
        timing() {
          related_pin : "clk_core";
          timing_type : rising_edge;
          cell_rise(load_template) { values("529.4640, 533.9280, 542.8560, 560.7120, 596.4240, 667.8480, 810.6960"); }
          rise_transition(load_template) { values("15.7760, 23.5520, 39.1040, 70.2080, 132.4160, 256.8320, 505.6640"); }
          cell_fall(load_template) { values("525.4640, 529.9280, 538.8560, 556.7120, 592.4240, 663.8480, 806.6960"); }
          fall_transition(load_template) { values("15.7760, 23.5520, 39.1040, 70.2080, 132.4160, 256.8320, 505.6640"); }
        }
      }
    }
  }
}
