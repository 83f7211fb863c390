# chan_history with the depth let past its top, where two bits wrap it to 0
s/(follows && depth_read < TAPS)/(follows \&\& depth_read <= TAPS)/
