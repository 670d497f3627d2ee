library(power_breakdown_sram) {
	type (A_1_0) {
		base_type : array ;
		data_type : bit ;
		bit_width : 2;
		bit_from  : 1;
		bit_to    : 0;
		downto    : true ;
	}
cell(RM_IHPSG13_1P_4x2_test) {
	area : 100.0 ;
	memory() {
		type : ram;
		address_width : 2;
		word_width : 2;
	}
	pin(A_CLK) {
		direction : input;
		clock     : "true" ;
	}
	pin(A_MEN) {
		direction : input ;
	}
	pin(A_DLY) {
		direction : input ;
	}
	bus(A_ADDR) {
		bus_type : A_1_0;
		direction : input ;
	}
	bus(A_DOUT) {
		bus_type : A_1_0;
		direction : output ;
	}
}
}
