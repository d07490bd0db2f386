library (tpmon_typ_1p20V_25C) {
  technology (cmos) ;
  delay_model : table_lookup ;

  time_unit : "1ns" ;
  voltage_unit : "1V" ;
  current_unit : "1mA" ;
  leakage_power_unit : "1nW" ;
  pulling_resistance_unit : "1kohm" ;
  capacitive_load_unit (1, pf) ;

  nom_process : 1 ;
  nom_voltage : 1.20 ;
  nom_temperature : 25 ;
  operating_conditions (typ_1p20V_25C) {
    process : 1 ;
    voltage : 1.20 ;
    temperature : 25 ;
    tree_type : balanced_tree ;
  }
  default_operating_conditions : typ_1p20V_25C ;
  voltage_map (AVDD, 1.20) ;
  voltage_map (AVSS, 0.00) ;

  input_threshold_pct_rise : 50 ;
  input_threshold_pct_fall : 50 ;
  output_threshold_pct_rise : 50 ;
  output_threshold_pct_fall : 50 ;
  slew_lower_threshold_pct_rise : 20 ;
  slew_upper_threshold_pct_rise : 80 ;
  slew_lower_threshold_pct_fall : 20 ;
  slew_upper_threshold_pct_fall : 80 ;
  slew_derate_from_library : 1.0 ;

  default_max_transition : 1.0 ;
  default_fanout_load : 1.0 ;
  default_input_pin_cap : 0.005 ;
  default_output_pin_cap : 0.002 ;
  default_inout_pin_cap : 0.0 ;
  default_cell_leakage_power : 0.0 ;
  default_leakage_power_density : 0.0 ;

  type (temp_bus) {
    base_type : array ;
    data_type : bit ;
    bit_width : 12 ;
    bit_from : 11 ;
    bit_to : 0 ;
    downto : true ;
  }
  type (ro_count_bus) {
    base_type : array ;
    data_type : bit ;
    bit_width : 10 ;
    bit_from : 9 ;
    bit_to : 0 ;
    downto : true ;
  }

  cell (tpmon) {
    area : 32000 ;
    is_macro_cell : true ;
    dont_touch : true ;
    dont_use : true ;
    interface_timing : true ;

    pg_pin (AVDD) {
      pg_type : primary_power ;
      voltage_name : AVDD ;
      direction : inout ;
    }
    pg_pin (AVSS) {
      pg_type : primary_ground ;
      voltage_name : AVSS ;
      direction : inout ;
    }

    /* Conversion current of the monitor, drawn from AVDD */
    leakage_power () {
      value : 1800000 ;
      related_pg_pin : AVDD ;
    }

    /* Handshake inputs, sampled asynchronously by the monitor */
    pin (start) {
      direction : input ;
      capacitance : 0.005 ;
      max_transition : 1.0 ;
      related_power_pin : AVDD ;
      related_ground_pin : AVSS ;
    }
    pin (ack) {
      direction : input ;
      capacitance : 0.005 ;
      max_transition : 1.0 ;
      related_power_pin : AVDD ;
      related_ground_pin : AVSS ;
    }

    /* Asynchronous outputs. Data is stable from 20 ns before ready rises until
       ack is seen, so no arc is given and the capture paths are bounded in the SDC. */
    pin (ready) {
      direction : output ;
      capacitance : 0.002 ;
      max_capacitance : 0.1 ;
      max_transition : 1.0 ;
      drive_current : 0.5 ;
      related_power_pin : AVDD ;
      related_ground_pin : AVSS ;
    }
    bus (temp) {
      bus_type : temp_bus ;
      direction : output ;
      capacitance : 0.002 ;
      max_capacitance : 0.1 ;
      max_transition : 1.0 ;
      drive_current : 0.5 ;
      related_power_pin : AVDD ;
      related_ground_pin : AVSS ;
    }
    bus (ro_count) {
      bus_type : ro_count_bus ;
      direction : output ;
      capacitance : 0.002 ;
      max_capacitance : 0.1 ;
      max_transition : 1.0 ;
      drive_current : 0.5 ;
      related_power_pin : AVDD ;
      related_ground_pin : AVSS ;
    }
  }
}
