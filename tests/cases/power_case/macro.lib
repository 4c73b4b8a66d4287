/* Clock pins of the two-clock SRAM, with rise and fall energies apart */
library(fakeregfile_128x64) {
    time_unit : "1ns";
    voltage_unit : "1V";
    capacitive_load_unit (1,pf);
    power_lut_template(clock_energy) {
        variable_1 : input_transition_time;
        index_1 ("1000, 1001");
    }
cell(fakeregfile_128x64) {
    area : 275.188;
    pin(rclk) {
        direction : input;
        clock : true;
        internal_power() {
            rise_power(clock_energy) {
                index_1 ("0.009, 0.227");
                values ("1.2, 1.2")
            }
            fall_power(clock_energy) {
                index_1 ("0.009, 0.227");
                values ("0.8, 0.8")
            }
        }
    }
    pin(wclk) {
        direction : input;
        clock : true;
        internal_power() {
            rise_power(clock_energy) {
                index_1 ("0.009, 0.227");
                values ("1.2, 1.2")
            }
            fall_power(clock_energy) {
                index_1 ("0.009, 0.227");
                values ("0.8, 0.8")
            }
        }
    }
    cell_leakage_power : 100.0;
}
}
