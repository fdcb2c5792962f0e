// placeholder
module snp_resp;
endmodule
