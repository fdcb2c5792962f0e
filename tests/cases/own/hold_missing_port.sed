s/\[get_ports {wake_ack cluster_live}\]/[get_ports {wake_ack cluster_alive}]/
