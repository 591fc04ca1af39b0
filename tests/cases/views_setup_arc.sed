# Setup of in_valid against clk raised to 400 ps for a rising input, as a model edited by hand
/^    pin("in_valid") {$/,/^    }$/{
  /timing_type : setup_rising;/,/values/s/values("[^"]*")/values("400.0")/
}
