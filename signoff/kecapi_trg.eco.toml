# Kecapi-TRG sign-off settings of release 2.2's readout ECO, in both layouts

design = "eco/design.json"

[[allow]]
what = "unread_input"
names = [
  "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]",
  "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]",
  "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]",
  "trk_data[31]", "trk_data[63]", "trk_data[95]", "trk_data[127]", "trk_data[159]", "trk_data[191]",
  "trk_data[223]", "trk_data[255]",
]
reason = "APB registers are at most 14 bits wide; bit 31 of a track word is ignored by the format"

