/* Bad model: band0_valid sets up 600 ps late, out_data[0] changes too early
   and bends too much between its load points */
library (coosa_brc_SS) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  leakage_power_unit : 1pW;
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;
  voltage_map("VDD", 0.63);
  voltage_map("VSS", 0.00);
  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,40");
    index_2("0,40");
  }
  lu_table_template(template_2) {
    variable_1 : input_net_transition;
    index_1("0,40");
  }
  lu_table_template(template_3) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40");
    index_2("5,40,80");
  }
  type ("out_data") {
    base_type : array;
    data_type : bit;
    bit_width : 1;
    bit_from : 0;
    bit_to : 0;
  }
  cell ("coosa_brc") {
    area : 17697;
    is_macro_cell : true;
    timing_model_type : extracted;
    pg_pin("VDD") {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin("VSS") {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    pin("band0_valid") {
      direction : input;
      capacitance : 0.8;
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
          values("600,605", "600,605");
        }
        fall_constraint(template_1) {
          values("600,605", "600,605");
        }
      }
    }
    pin("band1_valid") {
      direction : input;
      capacitance : 0.8;
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
          values("-10,-5", "-10,-5");
        }
        fall_constraint(template_1) {
          values("-10,-5", "-10,-5");
        }
      }
    }
    pin("band2_valid") {
      direction : input;
      capacitance : 0.8;
    }
    pin("quiet") {
      direction : input;
      capacitance : 0.8;
    }
    pin("core_clk") {
      direction : input;
      clock : true;
      capacitance : 2.6;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_2) {
          values("165,175");
        }
        cell_fall(template_2) {
          values("165,175");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_2) {
          values("220,230");
        }
        cell_fall(template_2) {
          values("220,230");
        }
      }
    }
    bus("out_data") {
      bus_type : out_data;
      direction : output;
      pin("out_data[0]") {
        direction : output;
        capacitance : 6.4;
        timing() {
          related_pin : "core_clk";
          timing_type : rising_edge;
          cell_rise(template_3) {
            values("150,170,400", "155,175,405");
          }
          rise_transition(template_3) {
            values("40,80,160", "40,80,160");
          }
          cell_fall(template_3) {
            values("150,170,400", "155,175,405");
          }
          fall_transition(template_3) {
            values("40,80,160", "40,80,160");
          }
        }
      }
    }
  }
}
