/* ----------------------------------------------------------------------------
 * pvt_monitor_tt.lib
 * PVT monitor timing view, TT corner
 * ---------------------------------------------------------------------------- */

library (pvt_monitor_tt) {

  /* Units and thresholds */
  technology (cmos);
  delay_model                    : table_lookup;
  time_unit                      : "1ps";
  voltage_unit                   : "1V";
  current_unit                   : "1mA";
  capacitive_load_unit (1, ff);
  leakage_power_unit             : "1pW";
  pulling_resistance_unit        : "1kohm";
  input_threshold_pct_rise       : 50;
  input_threshold_pct_fall       : 50;
  output_threshold_pct_rise      : 50;
  output_threshold_pct_fall      : 50;
  slew_lower_threshold_pct_rise  : 10;
  slew_lower_threshold_pct_fall  : 10;
  slew_upper_threshold_pct_rise  : 90;
  slew_upper_threshold_pct_fall  : 90;
  slew_derate_from_library       : 1;
  default_max_transition         : 320;
  default_fanout_load            : 1;
  default_cell_leakage_power     : 0;
  default_input_pin_cap          : 0;
  default_output_pin_cap         : 0;
  default_inout_pin_cap          : 0;

  /* Operating point */
  nom_process                    : 1;
  nom_temperature                : 25;
  nom_voltage                    : 0.7;
  voltage_map (VDD, 0.7);
  voltage_map (VSS, 0);
  operating_conditions (PVT_0P7V_25C) {
    process     : 1;
    temperature : 25;
    voltage     : 0.7;
  }
  default_operating_conditions   : PVT_0P7V_25C;

  /* Table templates */
  lu_table_template (pvt_monitor_delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("5, 40, 320");
    index_2 ("1, 10, 50");
  }
  lu_table_template (pvt_monitor_slew) {
    variable_1 : total_output_net_capacitance;
    index_1 ("1, 10, 50");
  }
  lu_table_template (pvt_monitor_constraint) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1 ("5, 320");
    index_2 ("5, 320");
  }

  type (pvt_monitor_sel) {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from  : 3;
    bit_to    : 0;
    downto    : true;
  }
  type (pvt_monitor_count) {
    base_type : array;
    data_type : bit;
    bit_width : 16;
    bit_from  : 15;
    bit_to    : 0;
    downto    : true;
  }

  cell (pvt_monitor) {
    area               : 120;
    is_macro_cell      : true;
    dont_use           : true;
    dont_touch         : true;
    interface_timing   : true;

    /* The 0.3 mW drawn by the monitor is added to the power budget on its
     * own. No internal or leakage power is given here, so power analysis
     * does not count the block twice. */
    cell_leakage_power : 0;

    pg_pin (VDD) {
      voltage_name : VDD;
      pg_type      : primary_power;
    }
    pg_pin (VSS) {
      voltage_name : VSS;
      pg_type      : primary_ground;
    }

    /* Clock */
    pin (clk) {
      direction          : input;
      clock              : true;
      capacitance        : 0.90;
      related_power_pin  : VDD;
      related_ground_pin : VSS;
    }

    /* Inputs */
    pin (start) {
      direction          : input;
      capacitance        : 0.60;
      related_power_pin  : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (pvt_monitor_constraint) {
          values ("40, 40", "40, 40");
        }
        fall_constraint (pvt_monitor_constraint) {
          values ("40, 40", "40, 40");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (pvt_monitor_constraint) {
          values ("15, 15", "15, 15");
        }
        fall_constraint (pvt_monitor_constraint) {
          values ("15, 15", "15, 15");
        }
      }
    }
    bus (sel) {
      bus_type           : pvt_monitor_sel;
      direction          : input;
      capacitance        : 0.60;
      related_power_pin  : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (pvt_monitor_constraint) {
          values ("40, 40", "40, 40");
        }
        fall_constraint (pvt_monitor_constraint) {
          values ("40, 40", "40, 40");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (pvt_monitor_constraint) {
          values ("15, 15", "15, 15");
        }
        fall_constraint (pvt_monitor_constraint) {
          values ("15, 15", "15, 15");
        }
      }
    }

    /* Outputs
     * Clock to output is bounded at 150 ps (SS) and 70 ps (FF) only. The
     * nominal supply and temperature lie between those corners, so 100 ps is
     * taken, close to the geometric mean of 102 ps. The load adds 0.15 ps per
     * fF and the output slew is 16 ps plus 0.8 ps per fF. */
    bus (count) {
      bus_type           : pvt_monitor_count;
      direction          : output;
      max_capacitance    : 50;
      related_power_pin  : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin  : "clk";
        timing_type  : rising_edge;
        timing_sense : non_unate;
        cell_rise (pvt_monitor_delay) {
          values ("100.15, 101.5, 107.5", \
                  "100.15, 101.5, 107.5", \
                  "100.15, 101.5, 107.5");
        }
        cell_fall (pvt_monitor_delay) {
          values ("100.15, 101.5, 107.5", \
                  "100.15, 101.5, 107.5", \
                  "100.15, 101.5, 107.5");
        }
        rise_transition (pvt_monitor_slew) {
          values ("16.8, 24.0, 56.0");
        }
        fall_transition (pvt_monitor_slew) {
          values ("16.8, 24.0, 56.0");
        }
      }
    }
    pin (done) {
      direction          : output;
      max_capacitance    : 50;
      related_power_pin  : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin  : "clk";
        timing_type  : rising_edge;
        timing_sense : non_unate;
        cell_rise (pvt_monitor_delay) {
          values ("100.15, 101.5, 107.5", \
                  "100.15, 101.5, 107.5", \
                  "100.15, 101.5, 107.5");
        }
        cell_fall (pvt_monitor_delay) {
          values ("100.15, 101.5, 107.5", \
                  "100.15, 101.5, 107.5", \
                  "100.15, 101.5, 107.5");
        }
        rise_transition (pvt_monitor_slew) {
          values ("16.8, 24.0, 56.0");
        }
        fall_transition (pvt_monitor_slew) {
          values ("16.8, 24.0, 56.0");
        }
      }
    }
    pin (alarm) {
      direction          : output;
      max_capacitance    : 50;
      related_power_pin  : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin  : "clk";
        timing_type  : rising_edge;
        timing_sense : non_unate;
        cell_rise (pvt_monitor_delay) {
          values ("100.15, 101.5, 107.5", \
                  "100.15, 101.5, 107.5", \
                  "100.15, 101.5, 107.5");
        }
        cell_fall (pvt_monitor_delay) {
          values ("100.15, 101.5, 107.5", \
                  "100.15, 101.5, 107.5", \
                  "100.15, 101.5, 107.5");
        }
        rise_transition (pvt_monitor_slew) {
          values ("16.8, 24.0, 56.0");
        }
        fall_transition (pvt_monitor_slew) {
          values ("16.8, 24.0, 56.0");
        }
      }
    }
  }
}
