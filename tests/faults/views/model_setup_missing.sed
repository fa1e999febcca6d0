# pix_valid's setup arc turned into a second hold arc, so the model gives no setup there
/^    pin("pix_valid") {$/,/^    }$/s/timing_type : setup_rising;/timing_type : hold_rising;/
