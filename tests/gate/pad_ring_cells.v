// the Liberty view of the pad ring leaves out its corner and filler cells
module sg13g2_Corner;
endmodule

module sg13g2_Filler200;
endmodule

module sg13g2_Filler400;
endmodule

module sg13g2_Filler1000;
endmodule

module sg13g2_Filler2000;
endmodule

module sg13g2_Filler4000;
endmodule

module sg13g2_Filler10000;
endmodule
