// placeholder
module snp_ecc_enc;
endmodule
