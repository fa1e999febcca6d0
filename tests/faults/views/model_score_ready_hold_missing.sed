# score_ready's hold arc turned into a second setup arc, so the capture model gives no hold there
/^    pin("score_ready") {$/,/^    }$/s/timing_type : hold_rising;/timing_type : setup_rising;/
