run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit
001,egu_bank,synthesis,1,0,,,,4193.1,6c08e63
001,egu_update,synthesis,4,0,,,,4250.0,6c08e63
001,nereid_egu,synthesis,4,0,,,,3238.5,6c08e63
002,egu_bank,placement,113.4,0,,,,3208.1,89d3164
002,egu_update,placement,191.2,0,,,,3425.2,89d3164
002,nereid_egu,placement,184.2,0,,,,4242.5,89d3164
003,egu_bank,3_cts,118.9,0,10.0,,,,
004,egu_bank,4_route,130.2,0,10.8,0,0,,
005,egu_bank,5_final,153.2,0,6.9,0,0,3490.2,
006,egu_update,5_final,182.0,0,6.8,0,0,3789.0,
007,nereid_egu,5_final,153.5,0,8.0,0,0,5233.9,
008,nereid_egu,4_route,150.7,0,8.0,0,0,5107.7,
009,egu_bank,5_final,76.9,0,8.1,0,0,3501.3,
011,egu_update,5_final,197.8,0,6.6,0,0,3791.3,
012,nereid_egu,5_final,154.6,0,7.1,0,0,5107.7,
013,nereid_egu,5_final,154.6,0,7.1,0,0,5107.7,
014,egu_bank,signoff,74.4,0,8.5,0,0,3495.7,206b97e
014,egu_update,signoff,194.1,0,6.9,0,0,3804.6,206b97e
015,nereid_egu,5_final,146.7,0,8.3,0,,,6196796
016,nereid_egu,5_final,142.7,0,7.1,0,0,,2012ba8
017,egu_bank,signoff,74.4,0,8.5,0,0,3495.7,6de9ea0
017,egu_update,signoff,194.1,0,6.9,0,0,3804.6,6de9ea0
017,nereid_egu,signoff,137.8,0,4.6,0,0,5130.3,6de9ea0
021,egu_bank,signoff,153.8,0,16.9,0,0,3730.8,aec3e3c
021,egu_update,signoff,161.7,0,7.9,0,0,4065.0,aec3e3c
021,nereid_egu,signoff,223.9,0,15.5,0,0,5255.4,aec3e3c
022,nereid_egu,final,219.7,0,16.3,0,,,7d37db1
023,egu_bank,signoff,153.8,0,16.9,0,0,3730.8,14b5c13
023,egu_update,signoff,161.7,0,7.9,0,0,4065.0,14b5c13
023,nereid_egu,signoff,223.9,0,15.5,0,0,5255.4,14b5c13
025,egu_bank-1000,signoff,50.6,0,15.7,0,0,3799.6,90c1836
025,egu_update-1000,signoff,13.3,0,12.4,0,0,4094.4,90c1836
025,nereid_egu-1000,signoff,75.7,0,7.4,0,0,5140.1,90c1836
026,egu_bank,signoff,153.8,0,16.9,0,0,3730.8,8dd7aa7
026,egu_update,signoff,161.7,0,7.9,0,0,4065.0,8dd7aa7
026,nereid_egu,signoff,223.9,0,15.5,0,0,5255.4,8dd7aa7
026,egu_bank-1000,signoff,50.6,0,15.7,0,0,3799.6,8dd7aa7
026,egu_update-1000,signoff,13.3,0,12.4,0,0,4094.4,8dd7aa7
026,nereid_egu-1000,signoff,75.7,0,7.4,0,0,5140.1,8dd7aa7
027,egu_bank,final,106.3,0,15.3,0,,,1e62e72
027,egu_update,final,122.5,0,16.0,0,,,1e62e72
027,nereid_egu,final,209.2,0,15.5,0,,,1e62e72
027,egu_bank-1000,final,7.8,0,14.9,0,,,1e62e72
027,egu_update-1000,final,14.9,0,13.4,0,,,1e62e72
027,nereid_egu-1000,final,16.2,0,6.8,0,,,1e62e72
028,egu_bank,final,106.3,0,15.3,0,,,55b59e5
028,egu_update,final,122.5,0,16.0,0,,,55b59e5
028,nereid_egu,final,209.2,0,15.5,0,,,55b59e5
028,egu_bank-1000,final,7.8,0,14.9,0,,,55b59e5
028,egu_update-1000,final,14.9,0,13.4,0,,,55b59e5
028,nereid_egu-1000,final,16.2,0,15.2,0,,,55b59e5
030,egu_bank,final,136.8,0,15.5,0,,3804.1,228785c
030,egu_update,final,131.8,0,15.0,0,,4070.9,228785c
030,nereid_egu,final,208.0,0,18.6,0,,5499.2,228785c
030,egu_bank-1000,final,3.0,0,17.4,0,,3791.0,228785c
030,egu_update-1000,final,25.4,0,12.9,0,,4101.4,228785c
030,nereid_egu-1000,final,65.4,0,15.9,0,,5548.6,228785c
031,egu_bank,final,136.8,0,15.5,0,,3804.1,cf2818a
031,egu_update,final,131.8,0,15.0,0,,4070.9,cf2818a
031,nereid_egu,final,208.0,0,18.6,0,,5499.2,cf2818a
031,egu_bank-1000,final,3.0,0,17.4,0,,3791.0,cf2818a
031,egu_update-1000,final,25.4,0,12.9,0,,4101.4,cf2818a
031,nereid_egu-1000,final,67.2,0,12.7,0,,5644.0,cf2818a
