# srp_part_SS.lib without its pass_done pin, which the abstract still has
/^    pin("pass_done") {$/,/^    }$/d
