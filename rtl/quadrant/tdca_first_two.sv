// First-two search tree

module tdca_first_two #(
  parameter int COUNT = 64,
  localparam int WIDTH = $clog2(COUNT)
) (
  input  logic [COUNT-1:0] request,
  output logic             any,
  output logic             two,
  output logic [WIDTH-1:0] first,
  output logic [WIDTH-1:0] second
);

  // Nodes are kept in heap order, so node k has children 2k+1 and 2k+2 and
  // leaf i sits at node COUNT-1+i. Indexes are absolute; their upper bits
  // are constant inside a subtree and fold away in synthesis.
  localparam int NODES = 2 * COUNT - 1;

  logic             node_any    [NODES];
  logic             node_two    [NODES];
  logic [WIDTH-1:0] node_first  [NODES];
  logic [WIDTH-1:0] node_second [NODES];

  // load leaves
  for (genvar i = 0; i < COUNT; i++) begin : g_leaf
    assign node_any[COUNT-1+i]    = request[i];
    assign node_two[COUNT-1+i]    = 1'b0;
    assign node_first[COUNT-1+i]  = WIDTH'(i);
    assign node_second[COUNT-1+i] = WIDTH'(i);
  end

  // merge pairs, lower half first
  for (genvar k = 0; k < COUNT - 1; k++) begin : g_node
    localparam int LOW  = 2 * k + 1;
    localparam int HIGH = 2 * k + 2;

    assign node_any[k]   = node_any[LOW] | node_any[HIGH];
    assign node_two[k]   = node_two[LOW] | node_two[HIGH] | (node_any[LOW] & node_any[HIGH]);
    assign node_first[k] = node_any[LOW] ? node_first[LOW] : node_first[HIGH];

    assign node_second[k] = node_two[LOW] ? node_second[LOW]
                          : node_any[LOW] ? node_first[HIGH]
                          : node_second[HIGH];
  end

  assign any    = node_any[0];
  assign two    = node_two[0];
  assign first  = node_first[0];
  assign second = node_second[0];

endmodule
