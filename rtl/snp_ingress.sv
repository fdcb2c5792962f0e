// placeholder
module snp_ingress;
endmodule
