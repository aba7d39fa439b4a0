# the request queue's ready register loses its reset
/^ *ready <= 1'b0;$/d
