// placeholder
module snp_ecc_dec;
endmodule
