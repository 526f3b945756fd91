/*
 * Bad input of the read-back's arc rule (scripts/handoff_check.py arcs), written by hand after the slow timing
 * view of release 1.6's slice before the port-net ECO: ctl_rdata[30] has a second arc from ctrl_clk, 3.065 ns
 * at the least load against 1.402 ns for the first, while ctl_rdata[29]'s two arcs agree. The rule must report
 * ctl_rdata[30] alone.
 */
library (dbf_slice_slow) {
  delay_model : table_lookup;
  time_unit : "1ns";
  nom_process : 1.0;
  nom_temperature : 125.0;
  nom_voltage : 1.08;
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("0.02,0.1");
  }
  cell ("dbf_slice") {
    pin("ctrl_clk") {
      direction : input;
      clock : true;
      capacitance : 0.0100;
    }
    pin("ctl_rdata[30]") {
      direction : output;
      capacitance : 0.0203;
      timing() {
        related_pin : "ctrl_clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
 values("1.40238,1.54465");
        }
        cell_fall(template_1) {
 values("1.38211,1.50198");
        }
      }
      timing() {
        related_pin : "ctrl_clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
 values("3.06488,3.25272");
        }
        cell_fall(template_1) {
 values("2.72599,2.87617");
        }
      }
    }
    pin("ctl_rdata[29]") {
      direction : output;
      capacitance : 0.0271;
      timing() {
        related_pin : "ctrl_clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
 values("1.32178,1.40925");
        }
        cell_fall(template_1) {
 values("1.30000,1.39000");
        }
      }
      timing() {
        related_pin : "ctrl_clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
 values("1.32389,1.41100");
        }
        cell_fall(template_1) {
 values("1.30200,1.39200");
        }
      }
    }
  }
}
