s/released_count <= released_count + 16'd1;/released_count <= (released_count + 16'd1) \& 16'hFBFF;/
