# Router settings before global routing

# Leave out the repair's buffering against crosstalk on nets into and over
# hardened blocks, which no limit asks for and which floods the channels
set_signoff_parts -noise_cures 0
