// Coverage data writer

/* verilator coverage_off */
module coverage_dump;
    import "DPI-C" function void coverage_write();

    final coverage_write();
endmodule
/* verilator coverage_on */

bind coinc_core coverage_dump coverage_dump ();
