# Repairs fix the Liberty and SDC limits only; the router's own noise cures add buffers that no
# limit asks for.
set_signoff_parts -noise_cures 0
