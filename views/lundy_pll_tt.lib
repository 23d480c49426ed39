library (lundy_pll_tt) {
  delay_model : table_lookup;
  capacitive_load_unit (1,ff);
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  voltage_map (VDD, 0.7);
  voltage_map (VDDA, 0.7);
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
  nom_temperature : 25;
  nom_voltage : 0.7;
  operating_conditions (PVT_0P7V_25C) {
    process : 1;
    temperature : 25;
    voltage : 0.7;
  }
  default_operating_conditions : PVT_0P7V_25C;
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
              "15.185, 17.010, 20.659, 27.958, 42.556, 71.753, 130.145", \
              "15.585, 17.410, 21.059, 28.358, 42.956, 72.153, 130.545", \
              "16.385, 18.210, 21.859, 29.158, 43.756, 72.953, 131.345", \
              "17.985, 19.810, 23.459, 30.758, 45.356, 74.553, 132.945", \
              "21.185, 23.010, 26.659, 33.958, 48.556, 77.753, 136.145", \
              "27.585, 29.410, 33.059, 40.358, 54.956, 84.153, 142.545", \
              "40.385, 42.210, 45.859, 53.158, 67.756, 96.953, 155.345" \
            );
        }
        cell_fall (drive_template_7x7) {
            values ( \
              "15.185, 17.010, 20.659, 27.958, 42.556, 71.753, 130.145", \
              "15.585, 17.410, 21.059, 28.358, 42.956, 72.153, 130.545", \
              "16.385, 18.210, 21.859, 29.158, 43.756, 72.953, 131.345", \
              "17.985, 19.810, 23.459, 30.758, 45.356, 74.553, 132.945", \
              "21.185, 23.010, 26.659, 33.958, 48.556, 77.753, 136.145", \
              "27.585, 29.410, 33.059, 40.358, 54.956, 84.153, 142.545", \
              "40.385, 42.210, 45.859, 53.158, 67.756, 96.953, 155.345" \
            );
        }
        rise_transition (drive_template_7x7) {
            values ( \
              "10.398, 14.835, 23.710, 41.460, 76.960, 147.960, 289.960", \
              "10.598, 15.035, 23.910, 41.660, 77.160, 148.160, 290.160", \
              "10.998, 15.435, 24.310, 42.060, 77.560, 148.560, 290.560", \
              "11.798, 16.235, 25.110, 42.860, 78.360, 149.360, 291.360", \
              "13.398, 17.835, 26.710, 44.460, 79.960, 150.960, 292.960", \
              "16.598, 21.035, 29.910, 47.660, 83.160, 154.160, 296.160", \
              "22.998, 27.435, 36.310, 54.060, 89.560, 160.560, 302.560" \
            );
        }
        fall_transition (drive_template_7x7) {
            values ( \
              "10.398, 14.835, 23.710, 41.460, 76.960, 147.960, 289.960", \
              "10.598, 15.035, 23.910, 41.660, 77.160, 148.160, 290.160", \
              "10.998, 15.435, 24.310, 42.060, 77.560, 148.560, 290.560", \
              "11.798, 16.235, 25.110, 42.860, 78.360, 149.360, 291.360", \
              "13.398, 17.835, 26.710, 44.460, 79.960, 150.960, 292.960", \
              "16.598, 21.035, 29.910, 47.660, 83.160, 154.160, 296.160", \
              "22.998, 27.435, 36.310, 54.060, 89.560, 160.560, 302.560" \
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
              "115.965, 123.430, 138.360, 168.220, 227.939, 347.379, 586.257", \
              "116.465, 123.930, 138.860, 168.720, 228.439, 347.879, 586.757", \
              "117.465, 124.930, 139.860, 169.720, 229.439, 348.879, 587.757", \
              "119.465, 126.930, 141.860, 171.720, 231.439, 350.879, 589.757", \
              "123.465, 130.930, 145.860, 175.720, 235.439, 354.879, 593.757", \
              "131.465, 138.930, 153.860, 183.720, 243.439, 362.879, 601.757", \
              "147.465, 154.930, 169.860, 199.720, 259.439, 378.879, 617.757" \
            );
        }
        cell_fall (drive_template_7x7) {
            values ( \
              "115.965, 123.430, 138.360, 168.220, 227.939, 347.379, 586.257", \
              "116.465, 123.930, 138.860, 168.720, 228.439, 347.879, 586.757", \
              "117.465, 124.930, 139.860, 169.720, 229.439, 348.879, 587.757", \
              "119.465, 126.930, 141.860, 171.720, 231.439, 350.879, 589.757", \
              "123.465, 130.930, 145.860, 175.720, 235.439, 354.879, 593.757", \
              "131.465, 138.930, 153.860, 183.720, 243.439, 362.879, 601.757", \
              "147.465, 154.930, 169.860, 199.720, 259.439, 378.879, 617.757" \
            );
        }
        rise_transition (drive_template_7x7) {
            values ( \
              "26.723, 44.556, 80.222, 151.554, 294.217, 579.545, 1150.199", \
              "26.973, 44.806, 80.472, 151.804, 294.467, 579.795, 1150.449", \
              "27.473, 45.306, 80.972, 152.304, 294.967, 580.295, 1150.949", \
              "28.473, 46.306, 81.972, 153.304, 295.967, 581.295, 1151.949", \
              "30.473, 48.306, 83.972, 155.304, 297.967, 583.295, 1153.949", \
              "34.473, 52.306, 87.972, 159.304, 301.967, 587.295, 1157.949", \
              "42.473, 60.306, 95.972, 167.304, 309.967, 595.295, 1165.949" \
            );
        }
        fall_transition (drive_template_7x7) {
            values ( \
              "26.723, 44.556, 80.222, 151.554, 294.217, 579.545, 1150.199", \
              "26.973, 44.806, 80.472, 151.804, 294.467, 579.795, 1150.449", \
              "27.473, 45.306, 80.972, 152.304, 294.967, 580.295, 1150.949", \
              "28.473, 46.306, 81.972, 153.304, 295.967, 581.295, 1151.949", \
              "30.473, 48.306, 83.972, 155.304, 297.967, 583.295, 1153.949", \
              "34.473, 52.306, 87.972, 159.304, 301.967, 587.295, 1157.949", \
              "42.473, 60.306, 95.972, 167.304, 309.967, 595.295, 1165.949" \
            );
        }
      }
    }
  }
}
