s/u_ring_reset\.held/u_ring_reset_held_lost/g
