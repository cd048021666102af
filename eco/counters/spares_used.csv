instance,cluster,kind,function
spare_c05_nor4_2,c05,nor4,&particles[3:0]
spare_c05_nor4_4,c05,nor4,&particles[7:4]
spare_c03_nor4_0,c03,nor4,&particles[11:8]
spare_c02_nor4_3,c02,nor4,&particles[15:12]
spare_c04_nor4_1,c04,nor4,&particles[19:16]
spare_c05_nor4_1,c05,nor4,&particles[23:20]
spare_c05_nor4_0,c05,nor4,&particles[27:24]
spare_c05_nor4_3,c05,nor4,&particles[31:28]
spare_c05_nand4_0,c05,nand4,~&particles[15:0]
spare_c05_nand4_1,c05,nand4,~&particles[31:16]
spare_c03_inv_0,c03,inv,ev_particle_q
spare_c05_ao22_1,c05,ao22,ev_particle_q & ~&particles
spare_c05_oai21_0,c05,oai21,~(ev_particle_q & ~&particles)
spare_c00_nor4_0,c00,nor4,&clipped[3:0]
spare_c00_nor4_3,c00,nor4,&clipped[7:4]
spare_c00_nor4_4,c00,nor4,&clipped[11:8]
spare_c02_nor4_2,c02,nor4,&clipped[15:12]
spare_c02_nor4_4,c02,nor4,&clipped[19:16]
spare_c02_nor4_1,c02,nor4,&clipped[23:20]
spare_c04_nor4_0,c04,nor4,&clipped[27:24]
spare_c04_nor4_3,c04,nor4,&clipped[31:28]
spare_c00_nand4_1,c00,nand4,~&clipped[15:0]
spare_c04_nand4_1,c04,nand4,~&clipped[31:16]
spare_c00_inv_0,c00,inv,ev_clipped_q
spare_c00_ao22_1,c00,ao22,ev_clipped_q & ~&clipped
spare_c00_oai21_0,c00,oai21,~(ev_clipped_q & ~&clipped)
spare_c03_nor4_3,c03,nor4,&outside[3:0]
spare_c03_nor4_2,c03,nor4,&outside[7:4]
spare_c00_nor4_2,c00,nor4,&outside[11:8]
spare_c04_nor4_2,c04,nor4,&outside[15:12]
spare_c04_nor4_4,c04,nor4,&outside[19:16]
spare_c00_nor4_1,c00,nor4,&outside[23:20]
spare_c03_nor4_1,c03,nor4,&outside[27:24]
spare_c03_nor4_4,c03,nor4,&outside[31:28]
spare_c03_nand4_1,c03,nand4,~&outside[15:0]
spare_c03_nand4_0,c03,nand4,~&outside[31:16]
spare_c05_inv_0,c05,inv,ev_outside_q
spare_c03_ao22_1,c03,ao22,ev_outside_q & ~&outside
spare_c03_oai21_0,c03,oai21,~(ev_outside_q & ~&outside)
