/^    pin("upd_valid") {$/,/^    }$/{
  /timing_type : setup_rising;/,/^      }$/{
    s/values("-/values("/
    t
    s/values("/values("1/
  }
}
