# rimini-rtr

Payload packet router for an LFE5U-85F (CABGA554, speed grade 8).
