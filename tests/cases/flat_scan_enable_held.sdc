# Planted case for the scan-enable tree check: read after csp_top.sdc in shift mode, it holds the
# scan enable high as the constraints once did, so that no path reaches a scan-enable pin.
set_case_analysis 1 [get_ports scan_en]
