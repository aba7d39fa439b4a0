# the request port's ready under a name that no port has
s/get_ports req_ready\]/get_ports req_ack]/
