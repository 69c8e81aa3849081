module llc_bank;
endmodule
