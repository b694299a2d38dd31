/* Small model for the Liberty check, within its limit at every sample */
library (merger_ss_early) {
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
        cell_rise(load_template) { values("462.4640, 466.9280, 475.8560, 493.7120, 529.4240, 600.8480, 743.6960"); }
        rise_transition(load_template) { values("15.7760, 23.5520, 39.1040, 70.2080, 132.4160, 256.8320, 505.6640"); }
        cell_fall(load_template) { values("458.4640, 462.9280, 471.8560, 489.7120, 525.4240, 596.8480, 739.6960"); }
        fall_transition(load_template) { values("15.7760, 23.5520, 39.1040, 70.2080, 132.4160, 256.8320, 505.6640"); }
      }
    }
    pin("feed_a_ready") {
      direction : output;
      capacitance : 11.7;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(load_template) { values("466.4640, 470.9280, 479.8560, 497.7120, 533.4240, 604.8480, 747.6960"); }
        rise_transition(load_template) { values("15.7760, 23.5520, 39.1040, 70.2080, 132.4160, 256.8320, 505.6640"); }
        cell_fall(load_template) { values("462.4640, 466.9280, 475.8560, 493.7120, 529.4240, 600.8480, 743.6960"); }
        fall_transition(load_template) { values("15.7760, 23.5520, 39.1040, 70.2080, 132.4160, 256.8320, 505.6640"); }
      }
    }
    pin("half_phase") {
      direction : output;
      capacitance : 1.3;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(load_template) { values("542.4640, 546.9280, 555.8560, 573.7120, 609.4240, 680.8480, 823.6960"); }
        rise_transition(load_template) { values("15.7760, 23.5520, 39.1040, 70.2080, 132.4160, 256.8320, 505.6640"); }
        cell_fall(load_template) { values("538.4640, 542.9280, 551.8560, 569.7120, 605.4240, 676.8480, 819.6960"); }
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
          cell_rise(load_template) { values("416.4640, 420.9280, 429.8560, 447.7120, 483.4240, 554.8480, 697.6960"); }
          rise_transition(load_template) { values("15.7760, 23.5520, 39.1040, 70.2080, 132.4160, 256.8320, 505.6640"); }
          cell_fall(load_template) { values("412.4640, 416.9280, 425.8560, 443.7120, 479.4240, 550.8480, 693.6960"); }
          fall_transition(load_template) { values("15.7760, 23.5520, 39.1040, 70.2080, 132.4160, 256.8320, 505.6640"); }
        }
      }
      pin("export_data[0]") {
        direction : output;
        capacitance : 1.4;
        timing() {
          related_pin : "clk_core";
          timing_type : rising_edge;
          cell_rise(load_template) { values("472.4640, 476.9280, 485.8560, 503.7120, 539.4240, 610.8480, 753.6960"); }
          rise_transition(load_template) { values("15.7760, 23.5520, 39.1040, 70.2080, 132.4160, 256.8320, 505.6640"); }
          cell_fall(load_template) { values("468.4640, 472.9280, 481.8560, 499.7120, 535.4240, 606.8480, 749.6960"); }
          fall_transition(load_template) { values("15.7760, 23.5520, 39.1040, 70.2080, 132.4160, 256.8320, 505.6640"); }
        }
      }
    }
  }
}
