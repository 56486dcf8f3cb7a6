# Sign-off's shift mode holds the scan enable high, so that only shift paths
# are timed. The flow's shift view leaves it free, to buffer its net and to
# repair hold on every path that shift or capture can use.
set_case_analysis 1 [get_ports scan_en]
