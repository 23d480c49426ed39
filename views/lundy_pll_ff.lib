library (lundy_pll_ff) {
  delay_model : table_lookup;
  capacitive_load_unit (1,ff);
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  voltage_map (VDD, 0.77);
  voltage_map (VDDA, 0.77);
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
  nom_temperature : 0;
  nom_voltage : 0.77;
  operating_conditions (PVT_0P77V_0C) {
    process : 1;
    temperature : 0;
    voltage : 0.77;
  }
  default_operating_conditions : PVT_0P77V_0C;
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
              "12.310, 13.780, 16.720, 22.600, 34.359, 57.878, 104.917", \
              "12.710, 14.180, 17.120, 23.000, 34.759, 58.278, 105.317", \
              "13.510, 14.980, 17.920, 23.800, 35.559, 59.078, 106.117", \
              "15.110, 16.580, 19.520, 25.400, 37.159, 60.678, 107.717", \
              "18.310, 19.780, 22.720, 28.600, 40.359, 63.878, 110.917", \
              "24.710, 26.180, 29.120, 35.000, 46.759, 70.278, 117.317", \
              "37.510, 38.980, 41.920, 47.800, 59.559, 83.078, 130.117" \
            );
        }
        cell_fall (drive_template_7x7) {
            values ( \
              "12.310, 13.780, 16.720, 22.600, 34.359, 57.878, 104.917", \
              "12.710, 14.180, 17.120, 23.000, 34.759, 58.278, 105.317", \
              "13.510, 14.980, 17.920, 23.800, 35.559, 59.078, 106.117", \
              "15.110, 16.580, 19.520, 25.400, 37.159, 60.678, 107.717", \
              "18.310, 19.780, 22.720, 28.600, 40.359, 63.878, 110.917", \
              "24.710, 26.180, 29.120, 35.000, 46.759, 70.278, 117.317", \
              "37.510, 38.980, 41.920, 47.800, 59.559, 83.078, 130.117" \
            );
        }
        rise_transition (drive_template_7x7) {
            values ( \
              "8.415, 11.989, 19.139, 33.437, 62.034, 119.229, 233.618", \
              "8.615, 12.189, 19.339, 33.637, 62.234, 119.429, 233.818", \
              "9.015, 12.589, 19.739, 34.037, 62.634, 119.829, 234.218", \
              "9.815, 13.389, 20.539, 34.837, 63.434, 120.629, 235.018", \
              "11.415, 14.989, 22.139, 36.437, 65.034, 122.229, 236.618", \
              "14.615, 18.189, 25.339, 39.637, 68.234, 125.429, 239.818", \
              "21.015, 24.589, 31.739, 46.037, 74.634, 131.829, 246.218" \
            );
        }
        fall_transition (drive_template_7x7) {
            values ( \
              "8.415, 11.989, 19.139, 33.437, 62.034, 119.229, 233.618", \
              "8.615, 12.189, 19.339, 33.637, 62.234, 119.429, 233.818", \
              "9.015, 12.589, 19.739, 34.037, 62.634, 119.829, 234.218", \
              "9.815, 13.389, 20.539, 34.837, 63.434, 120.629, 235.018", \
              "11.415, 14.989, 22.139, 36.437, 65.034, 122.229, 236.618", \
              "14.615, 18.189, 25.339, 39.637, 68.234, 125.429, 239.818", \
              "21.015, 24.589, 31.739, 46.037, 74.634, 131.829, 246.218" \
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
              "93.513, 99.527, 111.554, 135.608, 183.715, 279.930, 472.360", \
              "94.013, 100.027, 112.054, 136.108, 184.215, 280.430, 472.860", \
              "95.013, 101.027, 113.054, 137.108, 185.215, 281.430, 473.860", \
              "97.013, 103.027, 115.054, 139.108, 187.215, 283.430, 475.860", \
              "101.013, 107.027, 119.054, 143.108, 191.215, 287.430, 479.860", \
              "109.013, 115.027, 127.054, 151.108, 199.215, 295.430, 487.860", \
              "125.013, 131.027, 143.054, 167.108, 215.215, 311.430, 503.860" \
            );
        }
        cell_fall (drive_template_7x7) {
            values ( \
              "93.513, 99.527, 111.554, 135.608, 183.715, 279.930, 472.360", \
              "94.013, 100.027, 112.054, 136.108, 184.215, 280.430, 472.860", \
              "95.013, 101.027, 113.054, 137.108, 185.215, 281.430, 473.860", \
              "97.013, 103.027, 115.054, 139.108, 187.215, 283.430, 475.860", \
              "101.013, 107.027, 119.054, 143.108, 191.215, 287.430, 479.860", \
              "109.013, 115.027, 127.054, 151.108, 199.215, 295.430, 487.860", \
              "125.013, 131.027, 143.054, 167.108, 215.215, 311.430, 503.860" \
            );
        }
        rise_transition (drive_template_7x7) {
            values ( \
              "21.575, 35.941, 64.672, 122.134, 237.057, 466.904, 926.598", \
              "21.825, 36.191, 64.922, 122.384, 237.307, 467.154, 926.848", \
              "22.325, 36.691, 65.422, 122.884, 237.807, 467.654, 927.348", \
              "23.325, 37.691, 66.422, 123.884, 238.807, 468.654, 928.348", \
              "25.325, 39.691, 68.422, 125.884, 240.807, 470.654, 930.348", \
              "29.325, 43.691, 72.422, 129.884, 244.807, 474.654, 934.348", \
              "37.325, 51.691, 80.422, 137.884, 252.807, 482.654, 942.348" \
            );
        }
        fall_transition (drive_template_7x7) {
            values ( \
              "21.575, 35.941, 64.672, 122.134, 237.057, 466.904, 926.598", \
              "21.825, 36.191, 64.922, 122.384, 237.307, 467.154, 926.848", \
              "22.325, 36.691, 65.422, 122.884, 237.807, 467.654, 927.348", \
              "23.325, 37.691, 66.422, 123.884, 238.807, 468.654, 928.348", \
              "25.325, 39.691, 68.422, 125.884, 240.807, 470.654, 930.348", \
              "29.325, 43.691, 72.422, 129.884, 244.807, 474.654, 934.348", \
              "37.325, 51.691, 80.422, 137.884, 252.807, 482.654, 942.348" \
            );
        }
      }
    }
  }
}
