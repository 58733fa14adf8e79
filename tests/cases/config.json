{
  "description": "Configuration writes in mid-frame, in the drain and beside a start of frame, which act from the next start of frame only.",
  "seed": 91,
  "frames": [
    {"picture": "text", "seed": 1, "height": 6, "budget": 240},
    {"picture": "photo", "seed": 2, "height": 4, "budget": 360, "write": {"line": 2},
     "gains": [2, 1, 2, 3, 3, 4, 4, 4, 1, 0, 1, 2, 2, 3, 3, 4, 0, 0, 0, 1, 1, 2, 2, 3],
     "priorities": [3, 2, 1, 0, 7, 6, 5, 4, 11, 10, 9, 8, 15, 14, 13, 12, 19, 18, 17, 16, 23, 22, 21, 20]},
    {"picture": "windows", "seed": 3, "height": 4, "budget": 120, "write": "idle"},
    {"picture": "text", "seed": 4, "height": 4, "budget": 200, "write": {"line": 1},
     "coincident": {"register": "BUDGET", "value": 300}},
    {"picture": "gradient", "seed": 5, "height": 2},
    {"picture": "photo", "seed": 6, "enable": false, "write": {"line": 1}},
    {"picture": "photo", "seed": 7, "height": 2, "budget": 150}
  ]
}
