# a core-domain read is not repeated when an allocation writes the inspected tag's payload
s/read_clean <= ~(payload_write_enable & (payload_write_tag == tag));/read_clean <= 1'b1;/
