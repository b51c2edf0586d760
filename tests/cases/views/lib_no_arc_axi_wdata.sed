# The arcs of one AXI data input are removed from the view.
# expect: axi_wdata[7] has no arc
/^    pin("axi_wdata\[7\]") {/,/^    }/{
  /^      timing() {/,/^      }/d
}
