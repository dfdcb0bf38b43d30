# The commands of an SDC file, one a list element, comments left out.
proc sdc_commands {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set commands {}
    set command ""
    foreach line [split $text \n] {
        append command $line \n
        if {[info complete $command]} {
            if {[string trim $command] ne "" && ![string match "#*" [string trim $command]]} {
                lappend commands [string trim $command]
            }
            set command ""
        }
    }
    return $commands
}
