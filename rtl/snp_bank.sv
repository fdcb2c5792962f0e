// placeholder
module snp_bank;
endmodule
