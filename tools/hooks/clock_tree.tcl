# bound the skew the builder may spend on timing, and aim the sink slew at
# the slow corner low enough for 150 ps at typical
lappend cts_options -max_skew 0.3 -max_sink_slew 0.18
