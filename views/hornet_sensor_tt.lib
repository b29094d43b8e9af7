library (hornet_sensor_tt) {
  technology (cmos);
  delay_model : table_lookup;
  capacitive_load_unit (1,ff);
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  voltage_map (VDD_SNS, 0.7);
  voltage_map (VSS, 0);
  default_cell_leakage_power : 0;
  default_fanout_load : 1;
  default_max_transition : 320;
  default_output_pin_cap : 0;
  input_threshold_pct_fall : 50;
  input_threshold_pct_rise : 50;
  nom_process : 1;
  nom_temperature : 25;
  nom_voltage : 0.7;
  output_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  slew_derate_from_library : 1;
  slew_lower_threshold_pct_fall : 10;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_fall : 90;
  slew_upper_threshold_pct_rise : 90;
  operating_conditions (PVT_0P7V_25C) {
    process : 1;
    temperature : 25;
    voltage : 0.7;
  }
  default_operating_conditions : PVT_0P7V_25C;
  lu_table_template (constraint_template_2x2) {
    variable_1 : constrained_pin_transition;
    variable_2 : related_pin_transition;
    index_1 ("5, 320");
    index_2 ("5, 320");
  }
  lu_table_template (delay_template_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("5, 320");
    index_2 ("0.72, 46.08");
  }
  type (hornet_sensor_select) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
    downto : true;
  }
  type (hornet_sensor_code) {
    base_type : array;
    data_type : bit;
    bit_width : 10;
    bit_from : 9;
    bit_to : 0;
    downto : true;
  }
  cell (hornet_sensor) {
    area : 168;
    interface_timing : true;
    pg_pin (VDD_SNS) {
      voltage_name : VDD_SNS;
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      voltage_name : VSS;
      pg_type : primary_ground;
    }
    cell_leakage_power : 200000000;
    leakage_power () {
      value : 200000000;
      related_pg_pin : VDD_SNS;
    }
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 1.0;
      related_power_pin : VDD_SNS;
      related_ground_pin : VSS;
    }
    pin (start) {
      direction : input;
      capacitance : 1.0;
      related_power_pin : VDD_SNS;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (constraint_template_2x2) {
          index_1 ("5, 320");
          index_2 ("5, 320");
          values ("300, 300", "300, 300");
        }
        fall_constraint (constraint_template_2x2) {
          index_1 ("5, 320");
          index_2 ("5, 320");
          values ("300, 300", "300, 300");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (constraint_template_2x2) {
          index_1 ("5, 320");
          index_2 ("5, 320");
          values ("100, 100", "100, 100");
        }
        fall_constraint (constraint_template_2x2) {
          index_1 ("5, 320");
          index_2 ("5, 320");
          values ("100, 100", "100, 100");
        }
      }
    }
    bus (sel) {
      bus_type : hornet_sensor_select;
      direction : input;
      capacitance : 1.0;
      related_power_pin : VDD_SNS;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (constraint_template_2x2) {
          index_1 ("5, 320");
          index_2 ("5, 320");
          values ("300, 300", "300, 300");
        }
        fall_constraint (constraint_template_2x2) {
          index_1 ("5, 320");
          index_2 ("5, 320");
          values ("300, 300", "300, 300");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (constraint_template_2x2) {
          index_1 ("5, 320");
          index_2 ("5, 320");
          values ("100, 100", "100, 100");
        }
        fall_constraint (constraint_template_2x2) {
          index_1 ("5, 320");
          index_2 ("5, 320");
          values ("100, 100", "100, 100");
        }
      }
    }
    bus (code) {
      bus_type : hornet_sensor_code;
      direction : output;
      max_capacitance : 46.08;
      related_power_pin : VDD_SNS;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (delay_template_2x2) {
          index_1 ("5, 320");
          index_2 ("0.72, 46.08");
          values ("1500, 1500", "1500, 1500");
        }
        cell_fall (delay_template_2x2) {
          index_1 ("5, 320");
          index_2 ("0.72, 46.08");
          values ("1500, 1500", "1500, 1500");
        }
        rise_transition (delay_template_2x2) {
          index_1 ("5, 320");
          index_2 ("0.72, 46.08");
          values ("20, 80", "20, 80");
        }
        fall_transition (delay_template_2x2) {
          index_1 ("5, 320");
          index_2 ("0.72, 46.08");
          values ("20, 80", "20, 80");
        }
      }
    }
    pin (done) {
      direction : output;
      max_capacitance : 46.08;
      related_power_pin : VDD_SNS;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (delay_template_2x2) {
          index_1 ("5, 320");
          index_2 ("0.72, 46.08");
          values ("1500, 1500", "1500, 1500");
        }
        cell_fall (delay_template_2x2) {
          index_1 ("5, 320");
          index_2 ("0.72, 46.08");
          values ("1500, 1500", "1500, 1500");
        }
        rise_transition (delay_template_2x2) {
          index_1 ("5, 320");
          index_2 ("0.72, 46.08");
          values ("20, 80", "20, 80");
        }
        fall_transition (delay_template_2x2) {
          index_1 ("5, 320");
          index_2 ("0.72, 46.08");
          values ("20, 80", "20, 80");
        }
      }
    }
  }
}
