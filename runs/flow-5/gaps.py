# Run flow-5: horizontal demand in the channels between the banks, from the global route guides
import collections
D=1000.0
gaps={'west 0/1':(50.14,733.24,1539.5,1600.0),'west 1/2':(50.14,733.24,2016.54,2082.06),'west 2/3':(50.14,733.24,2498.6,2559.1),
      'east 4/5':(1307.78,1990.88,1539.5,1600.0),'east 5/6':(1307.78,1990.88,2016.54,2082.06),'east 6/7':(1307.78,1990.88,2498.6,2559.1)}
pitch={'met1':0.34,'met3':0.68}
adj={'met1':0.45,'met3':0.15}
nets=collections.defaultdict(lambda: collections.defaultdict(set))
edge=collections.defaultdict(set)
name=None
for line in open('guides.txt'):
    s=line.split()
    if len(s)==1 and s[0] not in '()': name=s[0]; continue
    if len(s)!=5: continue
    x0,y0,x1,y1=[int(v)/D for v in s[:4]]; L=s[4]
    for g,(gx0,gx1,gy0,gy1) in gaps.items():
        xm=(gx0+gx1)/2
        if L in pitch and x0<=xm<=x1 and y0<gy1 and y1>gy0 and (x1-x0)>(y1-y0):
            nets[g][L].add(name)
    if x1<=50.14 or x0>=1990.88:
        edge['west' if x1<=50.14 else 'east'].add(name)
for g,(gx0,gx1,gy0,gy1) in gaps.items():
    h=gy1-gy0
    out=[]
    for L in ('met1','met3'):
        cap=h/pitch[L]*(1-adj[L])
        out.append('%s %d nets for about %.0f tracks'%(L,len(nets[g][L]),cap))
    print(g,'height %.1f um:'%h,'; '.join(out))
print('nets with guides in the edge strips:',{k:len(v) for k,v in edge.items()})
