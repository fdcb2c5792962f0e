/^    pin("upd_valid") {$/,/^    }$/{
  /timing_type : setup_rising;/,/values("/s/values("/values("1/
}
