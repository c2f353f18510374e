{
  "lane_pattern": "g_lane\\[(\\d+)\\]\\.",
  "moved_lanes": [
    1,
    3,
    5,
    7,
    9
  ],
  "suffix": "_y",
  "signals": [
    {
      "name": "beat_w16",
      "width": 8,
      "loaded": "u_config_sync.cfg_w16",
      "held": "u_rx_control.adopted_w16"
    },
    {
      "name": "beat_w64",
      "width": 8,
      "loaded": "u_config_sync.cfg_w64",
      "held": "u_rx_control.adopted_w64"
    },
    {
      "name": "beat_k16",
      "width": 14,
      "register": "u_rx_control.beat_k16"
    },
    {
      "name": "beat_k64_2",
      "width": 13,
      "register": "u_rx_control.beat_k64_2"
    },
    {
      "name": "beat_k64_4",
      "width": 14,
      "register": "u_rx_control.beat_k64_4"
    },
    {
      "name": "beat_k64_6",
      "width": 15,
      "register": "u_rx_control.beat_k64_6"
    },
    {
      "name": "beat_k64_10",
      "width": 16,
      "register": "u_rx_control.beat_k64_10"
    },
    {
      "name": "beat_k64_12",
      "width": 16,
      "register": "u_rx_control.beat_k64_12"
    },
    {
      "name": "cfg_k16",
      "width": 14,
      "register": "u_config_sync.cfg_k16"
    },
    {
      "name": "cfg_k64_2",
      "width": 13,
      "register": "u_config_sync.cfg_k64_2"
    },
    {
      "name": "cfg_k64_4",
      "width": 14,
      "register": "u_config_sync.cfg_k64_4"
    },
    {
      "name": "cfg_k64_6",
      "width": 15,
      "register": "u_config_sync.cfg_k64_6"
    },
    {
      "name": "cfg_k64_10",
      "width": 16,
      "register": "u_config_sync.cfg_k64_10"
    },
    {
      "name": "cfg_k64_12",
      "width": 16,
      "register": "u_config_sync.cfg_k64_12"
    }
  ],
  "shared": [
    "u_rx_capture.capture_frame"
  ]
}
