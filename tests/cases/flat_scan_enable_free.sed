# Bad case for flat_timing.py: the functional mode no longer holds scan_en at 0, so the
# check must stop before it leaves the scan inputs out
/^set_case_analysis 0 \[get_ports scan_en\]/d
