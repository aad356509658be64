# Bad input for the SDC read-back of make views-check-fails: the written scan_shift SDC without the output delays of scan_out[17]
/set_output_delay .*\[get_ports {scan_out\[17\]}\]$/d
