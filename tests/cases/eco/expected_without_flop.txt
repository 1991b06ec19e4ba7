added u_ctrl.held[73]
added u_fwd.coef_desc_inverted[26]
added u_fwd.desc_queue[0][26]
added u_fwd.desc_queue[1][26]
added u_fwd.desc_queue[2][26]
added u_fwd.desc_queue[3][26]
added u_pred.desc_low_rounding_q
added u_pred.out_low_rounding_q
added u_unpack.desc_low_rounding
added u_unpack.low_rounding
changed u_requant.offset_sign[0][10]
changed u_requant.offset_sign[0][11]
changed u_requant.offset_sign[0][12]
changed u_requant.offset_sign[0][13]
changed u_requant.offset_sign[0][14]
changed u_requant.offset_sign[0][15]
changed u_requant.offset_sign[0][16]
changed u_requant.offset_sign[0][17]
changed u_requant.offset_sign[0][18]
changed u_requant.offset_sign[0][19]
changed u_requant.offset_sign[0][20]
changed u_requant.offset_sign[0][21]
changed u_requant.offset_sign[0][22]
changed u_requant.offset_sign[0][23]
changed u_requant.offset_sign[0][24]
changed u_requant.offset_sign[0][25]
changed u_requant.offset_sign[0][8]
changed u_requant.offset_sign[0][9]
changed u_requant.offset_sign[1][10]
changed u_requant.offset_sign[1][11]
changed u_requant.offset_sign[1][12]
changed u_requant.offset_sign[1][13]
changed u_requant.offset_sign[1][14]
changed u_requant.offset_sign[1][15]
changed u_requant.offset_sign[1][16]
changed u_requant.offset_sign[1][17]
changed u_requant.offset_sign[1][18]
changed u_requant.offset_sign[1][19]
changed u_requant.offset_sign[1][20]
changed u_requant.offset_sign[1][21]
changed u_requant.offset_sign[1][22]
changed u_requant.offset_sign[1][23]
changed u_requant.offset_sign[1][24]
changed u_requant.offset_sign[1][25]
changed u_requant.offset_sign[1][8]
changed u_requant.offset_sign[1][9]
