/* slow-corner model cut to two ports, with the setup of map_in_sof raised by
   0.1 ns and mv_sof left out */
library (aloe_dms_slow) {
  comment : "";
  delay_model : table_lookup;
  simulation : false;
  capacitive_load_unit (1,pF);
  leakage_power_unit : 1pW;
  current_unit : "1uA";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ns";
  voltage_unit : "1V";
  library_features(report_delay_calculation);

  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 20;
  slew_lower_threshold_pct_fall : 20;
  slew_upper_threshold_pct_rise : 80;
  slew_upper_threshold_pct_fall : 80;
  slew_derate_from_library : 1.000;

  nom_process : 1.0;
  nom_temperature : 125.0;
  nom_voltage : 1.08;

  voltage_map("VDD", 1.08);
  voltage_map("VSS", 0.00);
  lu_table_template(template_1) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.0966,0.174,0.3294,0.6408,1.263,2.501939");
    index_2("0.0028587,0.0234,0.18,0.3");
  }
  lu_table_template(template_2) {
    variable_1 : total_output_net_capacitance;
    index_1("0.0028587,0.0234,0.039,0.0648,0.108,0.18,0.3");
  }
  lu_table_template(template_3) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,0.0186,0.039093,0.0966,0.174,0.3294,0.6408,1.263,2.501939");
    index_2("0,0.0186,0.039176,0.0966,0.174,0.3294,0.6408,1.263,2.507269");
  }

  cell ("aloe_dms") {
    area : 2858534.885;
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
    pin("map_in_ready") {
      direction : output;
      capacitance : 0.0029;
      rise_capacitance : 0.002859;
      rise_capacitance_range (0.002859, 0.002859);
      fall_capacitance : 0.002859;
      fall_capacitance_range (0.002859, 0.002859);
      max_transition : 2.50740;
      max_capacitance : 0.30000;
      timing() {
        related_pin : "pix_clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_1) {
 values("2.78317,2.88238,3.56406,4.08567",\
 "2.83878,2.93799,3.61967,4.14128",\
 "2.87363,2.97284,3.65452,4.17613",\
 "2.92927,3.02848,3.71016,4.23177",\
 "3.00801,3.10722,3.7889,4.31051",\
 "3.11584,3.21505,3.89673,4.41834",\
 "3.26576,3.36496,4.04664,4.56825");
        }
        rise_transition(template_2) {
 values("0.05026,0.15997,0.2552,0.4147,0.68213,1.13252,1.87301");
        }
        cell_fall(template_1) {
 values("2.67427,2.76202,3.34234,3.78621",\
 "2.72987,2.81763,3.39795,3.84182",\
 "2.76473,2.85248,3.4328,3.87667",\
 "2.82036,2.90812,3.48844,3.93231",\
 "2.8991,2.98686,3.56718,4.01105",\
 "3.00693,3.09469,3.67501,4.11888",\
 "3.15685,3.24461,3.82493,4.2688");
        }
        fall_transition(template_2) {
 values("0.04346,0.13295,0.20943,0.33805,0.55474,0.91694,1.52036");
        }
      }
      timing() {
        related_pin : "pix_clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
 values("2.88541,2.98466,3.66633,4.18794",\
 "2.941,3.04024,3.72192,4.24353",\
 "2.97589,3.07514,3.75681,4.27842",\
 "3.03165,3.1309,3.81258,4.33419",\
 "3.11067,3.20992,3.89159,4.4132",\
 "3.21883,3.31808,3.99975,4.52136",\
 "3.36989,3.46914,4.15082,4.67242");
        }
        rise_transition(template_2) {
 values("0.05035,0.16,0.25521,0.4147,0.68214,1.13252,1.87301");
        }
        cell_fall(template_1) {
 values("2.77381,2.86161,3.44192,3.88579",\
 "2.8294,2.9172,3.49751,3.94137",\
 "2.86429,2.95209,3.5324,3.97627",\
 "2.92006,3.00786,3.58817,4.03203",\
 "2.99907,3.08687,3.66718,4.11105",\
 "3.10723,3.19503,3.77534,4.21921",\
 "3.25829,3.34609,3.92641,4.37027");
        }
        fall_transition(template_2) {
 values("0.04355,0.13298,0.20945,0.33807,0.55475,0.91694,1.52036");
        }
      }
    }
    pin("map_in_sof") {
      direction : input;
      capacitance : 0.0066;
      rise_capacitance : 0.006618;
      rise_capacitance_range (0.006288, 0.006618);
      fall_capacitance : 0.006561;
      fall_capacitance_range (0.006243, 0.006561);
      max_transition : 2.50727;
      timing() {
        related_pin : "pix_clk";
        timing_type : hold_rising;
        rise_constraint(template_3) {
 values("0.72076,0.71125,0.70073,0.67138,0.64343,0.59779,0.53584,0.45054,0.32078",\
 "0.73214,0.72263,0.71211,0.68276,0.65481,0.60917,0.54722,0.46192,0.33216",\
 "0.74467,0.73516,0.72464,0.6953,0.66735,0.62171,0.55975,0.47446,0.34469",\
 "0.77912,0.76961,0.75909,0.72975,0.7018,0.65616,0.59421,0.50891,0.37915",\
 "0.81576,0.80625,0.79573,0.76639,0.73844,0.69279,0.63084,0.54554,0.41578",\
 "0.87432,0.8648,0.85428,0.82494,0.79699,0.75135,0.6894,0.6041,0.47434",\
 "0.95728,0.94777,0.93725,0.9079,0.87995,0.83431,0.77236,0.68706,0.5573",\
 "1.07085,1.06134,1.05082,1.02147,0.99352,0.94788,0.88593,0.80063,0.67087",\
 "1.22946,1.21995,1.20943,1.18009,1.15214,1.10649,1.04454,0.95924,0.82948");
        }
        fall_constraint(template_3) {
 values("0.81693,0.80786,0.79782,0.76983,0.74035,0.69681,0.63744,0.56268,0.45546",\
 "0.82831,0.81923,0.8092,0.78121,0.75173,0.70819,0.64882,0.57406,0.46684",\
 "0.84084,0.83177,0.82173,0.79374,0.76426,0.72073,0.66135,0.5866,0.47938",\
 "0.87529,0.86622,0.85618,0.82819,0.79871,0.75518,0.6958,0.62105,0.51383",\
 "0.91193,0.90286,0.89282,0.86483,0.83535,0.79182,0.73244,0.65769,0.55047",\
 "0.97048,0.96141,0.95138,0.92338,0.8939,0.85037,0.79099,0.71624,0.60902",\
 "1.05345,1.04438,1.03434,1.00635,0.97687,0.93333,0.87396,0.7992,0.69198",\
 "1.16701,1.15794,1.14791,1.11991,1.09044,1.0469,0.98752,0.91277,0.80555",\
 "1.32563,1.31656,1.30652,1.27853,1.24905,1.20552,1.14614,1.07139,0.96417");
        }
      }
      timing() {
        related_pin : "pix_clk";
        timing_type : setup_rising;
        rise_constraint(template_3) {
 values("-0.22808,-0.21757,-0.20594,-0.17351,-0.14262,-0.09217,-0.02372,0.07054,0.21387",\
 "-0.23837,-0.22786,-0.21623,-0.18380,-0.15291,-0.10246,-0.03401,0.06025,0.20358",\
 "-0.24970,-0.23919,-0.22756,-0.19513,-0.16425,-0.11379,-0.04534,0.04891,0.19224",\
 "-0.28090,-0.27039,-0.25876,-0.22633,-0.19545,-0.14499,-0.07654,0.01771,0.16104",\
 "-0.31401,-0.30350,-0.29187,-0.25944,-0.22856,-0.17810,-0.10966,-0.01540,0.12793",\
 "-0.36687,-0.35636,-0.34473,-0.31230,-0.28141,-0.23096,-0.16251,-0.06826,0.07507",\
 "-0.44167,-0.43116,-0.41953,-0.38710,-0.35622,-0.30576,-0.23732,-0.14306,0.00027",\
 "-0.54411,-0.53360,-0.52197,-0.48954,-0.45865,-0.40820,-0.33975,-0.24550,-0.10217",\
 "-0.68653,-0.67602,-0.66439,-0.63196,-0.60107,-0.55062,-0.48217,-0.38792,-0.24458");
        }
        fall_constraint(template_3) {
 values("-0.30111,-0.29108,-0.27999,-0.24905,-0.21648,-0.16837,-0.10277,-0.02023,0.09828",\
 "-0.31140,-0.30137,-0.29028,-0.25934,-0.22677,-0.17866,-0.11307,-0.03052,0.08799",\
 "-0.32273,-0.31271,-0.30162,-0.27068,-0.23811,-0.18999,-0.12440,-0.04185,0.07666",\
 "-0.35393,-0.34391,-0.33282,-0.30188,-0.26931,-0.22119,-0.15560,-0.07305,0.04546",\
 "-0.38704,-0.37702,-0.36593,-0.33499,-0.30242,-0.25430,-0.18871,-0.10616,0.01235",\
 "-0.43990,-0.42987,-0.41878,-0.38785,-0.35527,-0.30716,-0.24157,-0.15902,-0.04051",\
 "-0.51470,-0.50468,-0.49359,-0.46265,-0.43008,-0.38196,-0.31637,-0.23382,-0.11531",\
 "-0.61714,-0.60711,-0.59602,-0.56509,-0.53251,-0.48440,-0.41881,-0.33626,-0.21775",\
 "-0.75956,-0.74953,-0.73844,-0.70751,-0.67493,-0.62682,-0.56123,-0.47868,-0.36017");
        }
      }
    }
  }
}
