{"top": "subband_convolver", "files": [], "bench": {"top": "subband_convolver_tb", "files": [], "plusargs": ["+test=workload"]}}
