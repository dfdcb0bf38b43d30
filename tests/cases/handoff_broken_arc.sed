# Every constraint and delay in the tables of req0_tvalid becomes 900 ps.
/^    pin("req0_tvalid") {$/,/^    }$/{
/^ *values(\|^ *"/s/-\{0,1\}[0-9][0-9.]*\([,"]\)/900\1/g
}
