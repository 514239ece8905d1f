module metal_patch (leaf_0, leaf_1, endpoint_0);
  input leaf_0;
  input leaf_1;
  output endpoint_0;
  AND2x2_ASAP7_75t_R _1_ (.A(leaf_0), .B(leaf_1), .Y(endpoint_0));
endmodule
