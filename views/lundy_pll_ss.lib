library (lundy_pll_ss) {
  delay_model : table_lookup;
  capacitive_load_unit (1,ff);
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  voltage_map (VDD, 0.63);
  voltage_map (VDDA, 0.63);
  voltage_map (VSS, 0);
  input_threshold_pct_fall : 50;
  input_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  slew_derate_from_library : 1;
  slew_lower_threshold_pct_fall : 10;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_fall : 90;
  slew_upper_threshold_pct_rise : 90;
  nom_process : 1;
  nom_temperature : 100;
  nom_voltage : 0.63;
  operating_conditions (PVT_0P63V_100C) {
    process : 1;
    temperature : 100;
    voltage : 0.63;
  }
  default_operating_conditions : PVT_0P63V_100C;
  lu_table_template (drive_template_7x7) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("5, 10, 20, 40, 80, 160, 320");
    index_2 ("5.76, 11.52, 23.04, 46.08, 92.16, 184.32, 368.64");
  }
  type (div_ref_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 3;
    bit_from : 2;
    bit_to : 0;
    downto : true;
  }
  type (div_fb_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 9;
    bit_from : 8;
    bit_to : 0;
    downto : true;
  }

  cell (lundy_pll) {
    area : 1601.840;
    is_macro_cell : true;
    dont_touch : true;
    dont_use : true;
    cell_leakage_power : 0;
    pg_pin (VDD) {
      voltage_name : VDD;
      pg_type : primary_power;
    }
    pg_pin (VDDA) {
      voltage_name : VDDA;
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      voltage_name : VSS;
      pg_type : primary_ground;
    }

    /* reference clock */
    pin (ref_clk) {
      direction : input;
      clock : true;
      capacitance : 1.2;
      related_power_pin : VDD;
      related_ground_pin : VSS;
    }

    /* static controls: dividers are tied, reset is asynchronous */
    pin (reset) {
      direction : input;
      capacitance : 0.6;
      related_power_pin : VDD;
      related_ground_pin : VSS;
    }
    bus (div_ref) {
      bus_type : div_ref_bus;
      direction : input;
      capacitance : 0.6;
      related_power_pin : VDD;
      related_ground_pin : VSS;
    }
    bus (div_fb) {
      bus_type : div_fb_bus;
      direction : input;
      capacitance : 0.6;
      related_power_pin : VDD;
      related_ground_pin : VSS;
    }

    /* core clock source */
    pin (clk_out) {
      direction : output;
      max_capacitance : 368.64;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "ref_clk";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_rise (drive_template_7x7) {
            values ( \
              "20.934, 23.469, 28.538, 38.675, 58.950, 99.501, 180.602", \
              "21.334, 23.869, 28.938, 39.075, 59.350, 99.901, 181.002", \
              "22.134, 24.669, 29.738, 39.875, 60.150, 100.701, 181.802", \
              "23.734, 26.269, 31.338, 41.475, 61.750, 102.301, 183.402", \
              "26.934, 29.469, 34.538, 44.675, 64.950, 105.501, 186.602", \
              "33.334, 35.869, 40.938, 51.075, 71.350, 111.901, 193.002", \
              "46.134, 48.669, 53.738, 63.875, 84.150, 124.701, 205.802" \
            );
        }
        cell_fall (drive_template_7x7) {
            values ( \
              "20.934, 23.469, 28.538, 38.675, 58.950, 99.501, 180.602", \
              "21.334, 23.869, 28.938, 39.075, 59.350, 99.901, 181.002", \
              "22.134, 24.669, 29.738, 39.875, 60.150, 100.701, 181.802", \
              "23.734, 26.269, 31.338, 41.475, 61.750, 102.301, 183.402", \
              "26.934, 29.469, 34.538, 44.675, 64.950, 105.501, 186.602", \
              "33.334, 35.869, 40.938, 51.075, 71.350, 111.901, 193.002", \
              "46.134, 48.669, 53.738, 63.875, 84.150, 124.701, 205.802" \
            );
        }
        rise_transition (drive_template_7x7) {
            values ( \
              "14.363, 20.526, 32.853, 57.506, 106.811, 205.422, 402.645", \
              "14.563, 20.726, 33.053, 57.706, 107.011, 205.622, 402.845", \
              "14.963, 21.126, 33.453, 58.106, 107.411, 206.022, 403.245", \
              "15.763, 21.926, 34.253, 58.906, 108.211, 206.822, 404.045", \
              "17.363, 23.526, 35.853, 60.506, 109.811, 208.422, 405.645", \
              "20.563, 26.726, 39.053, 63.706, 113.011, 211.622, 408.845", \
              "26.963, 33.126, 45.453, 70.106, 119.411, 218.022, 415.245" \
            );
        }
        fall_transition (drive_template_7x7) {
            values ( \
              "14.363, 20.526, 32.853, 57.506, 106.811, 205.422, 402.645", \
              "14.563, 20.726, 33.053, 57.706, 107.011, 205.622, 402.845", \
              "14.963, 21.126, 33.453, 58.106, 107.411, 206.022, 403.245", \
              "15.763, 21.926, 34.253, 58.906, 108.211, 206.822, 404.045", \
              "17.363, 23.526, 35.853, 60.506, 109.811, 208.422, 405.645", \
              "20.563, 26.726, 39.053, 63.706, 113.011, 211.622, 408.845", \
              "26.963, 33.126, 45.453, 70.106, 119.411, 218.022, 415.245" \
            );
        }
      }
    }

    /* asynchronous status: falls after reset, rises an unmodelled time later */
    pin (lock) {
      direction : output;
      max_capacitance : 92.16;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "reset";
        timing_sense : negative_unate;
        timing_type : combinational;
        cell_rise (drive_template_7x7) {
            values ( \
              "160.868, 171.236, 191.972, 233.444, 316.388, 482.276, 814.052", \
              "161.368, 171.736, 192.472, 233.944, 316.888, 482.776, 814.552", \
              "162.368, 172.736, 193.472, 234.944, 317.888, 483.776, 815.552", \
              "164.368, 174.736, 195.472, 236.944, 319.888, 485.776, 817.552", \
              "168.368, 178.736, 199.472, 240.944, 323.888, 489.776, 821.552", \
              "176.368, 186.736, 207.472, 248.944, 331.888, 497.776, 829.552", \
              "192.368, 202.736, 223.472, 264.944, 347.888, 513.776, 845.552" \
            );
        }
        cell_fall (drive_template_7x7) {
            values ( \
              "160.868, 171.236, 191.972, 233.444, 316.388, 482.276, 814.052", \
              "161.368, 171.736, 192.472, 233.944, 316.888, 482.776, 814.552", \
              "162.368, 172.736, 193.472, 234.944, 317.888, 483.776, 815.552", \
              "164.368, 174.736, 195.472, 236.944, 319.888, 485.776, 817.552", \
              "168.368, 178.736, 199.472, 240.944, 323.888, 489.776, 821.552", \
              "176.368, 186.736, 207.472, 248.944, 331.888, 497.776, 829.552", \
              "192.368, 202.736, 223.472, 264.944, 347.888, 513.776, 845.552" \
            );
        }
        rise_transition (drive_template_7x7) {
            values ( \
              "37.018, 61.786, 111.322, 210.394, 408.538, 804.826, 1597.402", \
              "37.268, 62.036, 111.572, 210.644, 408.788, 805.076, 1597.652", \
              "37.768, 62.536, 112.072, 211.144, 409.288, 805.576, 1598.152", \
              "38.768, 63.536, 113.072, 212.144, 410.288, 806.576, 1599.152", \
              "40.768, 65.536, 115.072, 214.144, 412.288, 808.576, 1601.152", \
              "44.768, 69.536, 119.072, 218.144, 416.288, 812.576, 1605.152", \
              "52.768, 77.536, 127.072, 226.144, 424.288, 820.576, 1613.152" \
            );
        }
        fall_transition (drive_template_7x7) {
            values ( \
              "37.018, 61.786, 111.322, 210.394, 408.538, 804.826, 1597.402", \
              "37.268, 62.036, 111.572, 210.644, 408.788, 805.076, 1597.652", \
              "37.768, 62.536, 112.072, 211.144, 409.288, 805.576, 1598.152", \
              "38.768, 63.536, 113.072, 212.144, 410.288, 806.576, 1599.152", \
              "40.768, 65.536, 115.072, 214.144, 412.288, 808.576, 1601.152", \
              "44.768, 69.536, 119.072, 218.144, 416.288, 812.576, 1605.152", \
              "52.768, 77.536, 127.072, 226.144, 424.288, 820.576, 1613.152" \
            );
        }
      }
    }
  }
}
