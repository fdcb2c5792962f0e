// placeholder
module snp_sched;
endmodule
