# laypnr settings for the top's clock tree, repair and routing stages
# Its repair otherwise buffers nets over and into the partitions against crosstalk, which no limit
# of ours asks for, and those buffers crowd global routing.
set_signoff_parts -noise_cures 0
