// placeholder
module snp_replay;
endmodule
