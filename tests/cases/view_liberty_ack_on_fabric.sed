# ack_ready launched by the fabric clock in the model
# expect: ack_ready is timed on clk_fabric
/pin("ack_ready")/,/^    }/ s/related_pin : "clk_core"/related_pin : "clk_fabric"/
