# The setup arc of one parser input is set about 190 ps below the flat run's at TT.
# expect: prs_ad_valid setup differs by
/^    pin("prs_ad_valid") {/,/^    }/{
  /timing_type : setup_rising;/,/^      }/s/values("[^"]*")/values("-100.0000")/
}
