# The router's repair also buffers nets into and over hardened blocks against
# crosstalk, which no limit of ours asks for. At the top that added 9,100
# buffers at global route and overflowed, so the cure is turned off.
set_signoff_parts -noise_cures 0
