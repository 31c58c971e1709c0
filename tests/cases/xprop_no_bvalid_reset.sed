# Bad RTL for the four-state check: axi_bvalid loses its reset
/^ *axi_bvalid <= 1'b0;$/d
