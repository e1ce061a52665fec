library (case_sram_large_lib) {
    time_unit : "1ns" ;
    voltage_unit : "1V" ;
    current_unit : "1mA" ;
    leakage_power_unit : "1mW" ;
    capacitive_load_unit(1, pF) ;
    cell (case_sram_large) {
        memory () {
            type : ram ;
            address_width : 8 ;
            word_width : 32 ;
        }
        cell_leakage_power : 0.01 ;
        pin(clk0) {
            clock : true ;
            direction : input ;
            capacitance : 0.007 ;
            internal_power() {
                when : "!csb0" ;
                rise_power(scalar) {
                    values("10.0") ;
                }
                fall_power(scalar) {
                    values("10.0") ;
                }
            }
            internal_power() {
                when : "csb0" ;
                rise_power(scalar) {
                    values("10.0") ;
                }
                fall_power(scalar) {
                    values("10.0") ;
                }
            }
        }
        pin(clk1) {
            clock : true ;
            direction : input ;
            capacitance : 0.007 ;
            internal_power() {
                rise_power(scalar) {
                    values("10.0") ;
                }
                fall_power(scalar) {
                    values("10.0") ;
                }
            }
        }
    }
}
