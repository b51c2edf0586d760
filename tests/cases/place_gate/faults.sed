# One exception whose port does not exist, and no output budget on the reconstruction port.
/set_output_delay.*rec_/d
$ a set_false_path -from [get_ports no_such_port]
