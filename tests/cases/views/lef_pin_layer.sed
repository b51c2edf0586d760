# One north pin is moved from M5 to M3 in the abstract only.
# expect: pins differ from the database's shapes
/^  PIN axi_wvalid$/,/^  END axi_wvalid$/s/LAYER M5 ;/LAYER M3 ;/
