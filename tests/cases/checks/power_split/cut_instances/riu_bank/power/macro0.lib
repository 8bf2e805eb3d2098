library(fakeram_256x128) {
    time_unit : "1ns";
    voltage_unit : "1V";
    current_unit : "1uA";
    leakage_power_unit : "1uW";
    capacitive_load_unit (1,pf);
    power_lut_template(fakeram_256x128_energy_template_clkslew) {
        variable_1 : input_transition_time;
            index_1 ("1000, 1001");
    }
cell(fakeram_256x128) {
    pin(clk)   {
        direction : input;
        capacitance : 0.025;
        clock : true;
        internal_power(){
            rise_power(fakeram_256x128_energy_template_clkslew) {
                index_1 ("0.009, 0.227");
                values ("1.345, 1.345")
            }
            fall_power(fakeram_256x128_energy_template_clkslew) {
                index_1 ("0.009, 0.227");
                values ("1.345, 1.345")
            }
        }
    }
    cell_leakage_power : 128.900;
}
}
