/* ======================================================================== */
/* abut_good.lib   Port list of the small abutment block                    */
/* ======================================================================== */

library (abut_good) {
  time_unit : "1ns";
  capacitive_load_unit (1, pf);
  type (bus2) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
    downto : true;
  }
  type (bus1) {
    base_type : array;
    data_type : bit;
    bit_width : 1;
    bit_from : 0;
    bit_to : 0;
    downto : true;
  }
  cell (abut_block) {
    pin (clk) { direction : input; clock : true; }
    pin (cell_in_valid) { direction : input; }
    pin (cell_out_valid) { direction : output; }
    bus (cell_in_data) { bus_type : bus2; direction : input; }
    bus (cell_out_data) { bus_type : bus2; direction : output; }
    bus (res_in_data) { bus_type : bus1; direction : input; }
    bus (res_out_data) { bus_type : bus1; direction : output; }
    bus (credit_in) { bus_type : bus2; direction : input; }
    bus (credit_out) { bus_type : bus2; direction : output; }
  }
}
