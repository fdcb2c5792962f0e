// placeholder
module upd_ingress;
endmodule
