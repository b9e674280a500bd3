{
    "grid": 0.005,
    "window": 800.0,
    "step": 400.0,
    "edge": 0.0,
    "seal": "39/0",
    "layers": [
        {"name": "Metal1", "drawn": ["8/0"], "fill": "8/22", "least": 0.40, "most": 0.55,
         "space": 0.45, "plans": [[[0.45, 5.0, 2.0]], [[0.45, 2.0, 1.0]]], "keep_off": []},
        {"name": "Metal2", "drawn": ["10/0"], "fill": "10/22", "least": 0.40, "most": 0.55,
         "space": 0.45, "plans": [[[0.45, 2.0, 5.0]], [[0.45, 1.0, 2.0]]], "keep_off": []},
        {"name": "Metal3", "drawn": ["30/0"], "fill": "30/22", "least": 0.40, "most": 0.55,
         "space": 0.45, "plans": [[[0.45, 5.0, 2.0]], [[0.45, 2.0, 1.0]]], "keep_off": []},
        {"name": "Metal4", "drawn": ["50/0"], "fill": "50/22", "least": 0.40, "most": 0.55,
         "space": 0.45, "plans": [[[0.45, 2.0, 5.0]], [[0.45, 1.0, 2.0]]], "keep_off": []},
        {"name": "Metal5", "drawn": ["67/0"], "fill": "67/22", "least": 0.40, "most": 0.55,
         "space": 0.45, "plans": [[[0.45, 5.0, 2.0]], [[0.45, 2.0, 1.0]]], "keep_off": []},
        {"name": "TopMetal1", "drawn": ["126/0"], "fill": "126/22", "least": 0.30, "most": 0.65,
         "space": 3.0, "plans": [[[4.9, 10.0, 5.0]]], "keep_off": []},
        {"name": "TopMetal2", "drawn": ["134/0"], "fill": "134/22", "least": 0.30, "most": 0.65,
         "space": 3.0, "plans": [[[4.9, 5.0, 10.0]]], "keep_off": []}
    ]
}
