# scan enable held at the port, as release 1.0's shift mode did
set_case_analysis 1 [get_ports scan_en]
