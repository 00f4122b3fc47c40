# LIBERTY CHECK TABLES
# Each constraint table of a pin in pins whose timing_type is one of types is replaced by what lambda
# returns. The lambda gets the pin, the edge (rise or fall), the template's variables and indices, and
# the values as a list of rows. Returns the count of tables replaced.
proc rewrite_check_tables {path pins types lambda} {
    set stream [open $path]
    set lines [split [read $stream] \n]
    close $stream

    # templates
    set templates {}
    foreach line $lines {
        if {[regexp {^\s*cell\s*\(} $line]} {
            break
        } elseif {[regexp {^\s*lu_table_template\s*\(\s*(\w+)\s*\)} $line -> template]} {
            dict set templates $template {variables {} indices {}}
        } elseif {[regexp {^\s*variable_\d\s*:\s*(\w+)\s*;} $line -> variable]} {
            dict with templates $template {lappend variables $variable}
        } elseif {[regexp {^\s*index_\d\s*\(\s*"([^"]*)"\s*\)\s*;} $line -> index]} {
            dict with templates $template {lappend indices [split $index ,]}
        }
    }
    dict set templates scalar {variables {} indices {}}

    # tables
    set kept {}
    set pin {}
    set type {}
    set edge {}
    set count 0
    foreach line $lines {
        if {$edge ne ""} {
            append table $line
            if {![regexp {\)\s*;\s*$} $line]} {
                continue
            }
            if {![dict exists $templates $template]} {
                error "$path: pin $pin uses the undefined template $template"
            }
            set rows [lmap row [regexp -all -inline {"[^"]*"} $table] {split [string trim $row \"] ,}]
            set rows [apply $lambda $pin $edge {*}[dict values [dict get $templates $template]] $rows]
            set text [lmap row $rows {format {"%s"} [join [lmap value $row {format %.2f $value}] ,]}]
            lappend kept " values([join $text ",\\\n "]);"
            set edge {}
            incr count
            continue
        }
        if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $line -> pin] || [regexp {^\s*timing\s*\(} $line]} {
            set type {}
        }
        regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type
        if {$pin in $pins && $type in $types
            && [regexp {^\s*(rise|fall)_constraint\s*\(\s*(\w+)\s*\)\s*\{} $line -> edge template]} {
            set table {}
        }
        lappend kept $line
    }

    set stream [open $path w]
    puts -nonewline $stream [join $kept \n]
    close $stream
    return $count
}
