# HOLD
set hold_buffer_percent 60
